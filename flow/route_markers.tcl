# Routing markers in a detailed route's DRC report (detailed_route -output_drc)
#
# check_routing_markers stops with an error when the report is missing or
# holds a marker, and returns 0 otherwise. Run with tclsh on its own, it
# checks the report named on the command line (make test-route-markers).

proc routing_markers {report} {
  if {![file readable $report]} {
    error "routing report $report missing"
  }
  set file [open $report]
  set text [read $file]
  close $file
  return [regexp -all -line {^violation type:} $text]
}

proc check_routing_markers {report} {
  set markers [routing_markers $report]
  puts "routing markers in $report: $markers"
  if {$markers > 0} {
    error "$markers routing markers left in $report"
  }
  return 0
}

if {[info exists argv0] && [file tail $argv0] eq "route_markers.tcl"} {
  check_routing_markers [lindex $argv 0]
}
