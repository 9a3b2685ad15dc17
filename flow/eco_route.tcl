# ECO detailed route on a routed database
#
# eco_detailed_route routes the nets whose wires an ECO destroyed, along the
# guides of the incremental global route, and keeps every other wire. A kept
# wire can end on a pin whose access points moved with its new neighbours; the
# router then stops with DRT-1231 and names the pin. That pin's net loses its
# wire too and the route starts again, up to max_attempts times. Any other
# error, or a DRT-1231 whose pin is not found or whose net has no wire left to
# take away, stops the stage. The router's messages of each attempt also go to
# log_prefix-N.log, since the error that OpenROAD returns holds only the
# message's number. Extra arguments go to detailed_route.

proc eco_failed_pin {message} {
  if {[regexp {DRT-1231\]?\s+Pin\s+(\S+)\s+does not have access point} $message -> pin]} {
    return $pin
  }
  return ""
}

proc eco_detailed_route {drc_report log_prefix max_attempts args} {
  set block [ord::get_db_block]
  for {set attempt 1} {$attempt <= $max_attempts} {incr attempt} {
    puts "ECO route, attempt $attempt"
    set log_file $log_prefix-$attempt.log
    utl::teeFileBegin $log_file
    set failed [catch {detailed_route -output_drc $drc_report -save_guide_updates {*}$args} message]
    utl::teeFileEnd
    set file [open $log_file]
    set log [read $file]
    close $file
    if {!$failed} {
      return $attempt
    }
    puts "ECO route stopped: $message"
    set pin [eco_failed_pin "$message\n$log"]
    if {$pin eq ""} {
      error "ECO route failed: $message"
    }
    if {![regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name]} {
      error "ECO route failed on a pin that is not an instance pin: $pin"
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ ""} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "ECO route failed on $pin, whose instance is not in the database"
    }
    set iterm [$inst findITerm $term_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "ECO route failed on $pin, which has no net"
    }
    set net [$iterm getNet]
    if {[$net getWire] eq "NULL"} {
      error "ECO route failed on $pin, whose net [$net getName] has no wire left to take away"
    }
    puts "ECO route: $pin has no access point; the wire of [$net getName] is taken away"
    odb::dbWire_destroy [$net getWire]
  }
  error "ECO route failed after $max_attempts attempts"
}
