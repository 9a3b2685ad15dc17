# Transition repair on extracted parasitics, for the repair stages on a routed layout
#
# repair_design times every net it changes from its own wire estimate, and a
# routed database read with SPEF has none, so it misses nets that the router
# detoured. These procedures size drivers against the extracted wires instead.

# Pins whose transition is over the SDC's limit at one corner
proc slew_failures {corner} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner $corner -max_count 1000000
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[string match "*VIOLATED*" $line]} {
      dict set pins [lindex $line 0] [lindex $line 2]
    }
  }
  return $pins
}

# Drivers that repair_design leaves over the limit
# The resizer skips nets that the timer holds constant (tie cells through kept
# hierarchy) and never sizes scan flops, which are kept out of its cell list.
# Such drivers are sized here, one drive strength at a time until the net
# passes, and a buffer goes after a driver that has no larger size left. The
# prefix names the new buffers and the log lines.
proc upsize_slow_drivers {corner prefix} {
  set drivers {}
  dict for {pin slew} [slew_failures $corner] {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name $driver] $net
    }
  }
  dict for {driver net} $drivers {
    set inst [get_cells -of_objects [get_pins $driver]]
    set cell [get_property $inst ref_name]
    if {![regexp {^(.+)x([0-9p]+)(f?)(_ASAP7_75t_[RLS]+)$} $cell -> function drive flavour suffix]
        || [string match ICG* $function] || [is_clock_net $net]} {
      continue
    }
    set sizes {}
    foreach lib_cell [get_lib_cells -quiet */${function}x*$suffix] {
      set name [get_name $lib_cell]
      if {[regexp "^${function}x(\[0-9\]+)f?$suffix\$" $name -> strength] && $strength > [string map {p .} $drive]} {
        lappend sizes [list $strength $name]
      }
    }
    foreach size [lsort -index 0 -real -unique $sizes] {
      replace_cell $inst [lindex $size 1]
      if {![dict exists [slew_failures $corner] $driver] && ![net_over_limit $net $corner]} {
        break
      }
    }
    # The database appends a number that makes each name unique
    if {[net_over_limit $net $corner]} {
      insert_buffer -net $net -buffer_cell BUFx12f_ASAP7_75t_R -buffer_name ${prefix}_slew_buffer -net_name ${prefix}_slew_net
    }
    puts "${prefix}_upsize $driver $cell -> [get_property $inst ref_name]"
  }
}

# Long nets over the limit
# On M2 and M3 a 40 um net has about 5 kohm of wire, so its far pins stay slow
# behind any driver. Such a net gets a buffer halfway between its driver and
# the middle of its loads; sizing is left for the short nets.
proc buffer_long_nets {corner prefix min_length} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  dict for {pin slew} [slew_failures $corner] {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {$net ne "" && ![is_clock_net $net]} {
      dict set nets [get_full_name $net] 1
    }
  }
  set buffered 0
  foreach name [dict keys $nets] {
    set net [sta::sta_to_db_net [get_nets $name]]
    if {$net eq "NULL"} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set driver [list $x $y]
      } else {
        lappend loads [list $x $y]
      }
    }
    if {$driver eq "" || ![llength $loads]} {
      continue
    }
    set load_x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / double([llength $loads])}]
    set load_y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / double([llength $loads])}]
    set length [expr {(abs($load_x - [lindex $driver 0]) + abs($load_y - [lindex $driver 1])) / $dbu}]
    if {$length < $min_length} {
      continue
    }
    set x [expr {([lindex $driver 0] + $load_x) / 2.0 / $dbu}]
    set y [expr {([lindex $driver 1] + $load_y) / 2.0 / $dbu}]
    insert_buffer -net [get_nets $name] -buffer_cell BUFx6f_ASAP7_75t_R -location [list $x $y] \
      -buffer_name ${prefix}_long_buffer -net_name ${prefix}_long_net
    puts [format "%s_long_buffer %s: %.1f um from driver to loads, buffer at (%.1f, %.1f)" $prefix $name $length $x $y]
    incr buffered
  }
  puts "$prefix: $buffered long nets buffered"
}

proc net_over_limit {net corner} {
  set failures [slew_failures $corner]
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[dict exists $failures [get_full_name $pin]]} {
      return 1
    }
  }
  return 0
}

proc is_clock_net {net} {
  set db_net [[ord::get_db_block] findNet [get_full_name $net]]
  return [expr {$db_net ne "NULL" && [$db_net getSigType] eq "CLOCK"}]
}
