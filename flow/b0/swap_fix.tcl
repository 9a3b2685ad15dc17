# Revision B0 transition repair without wire changes, on the routed database, either level
#
# The last-violation stage sizes drivers on B0's extraction to 100 ps and then
# routes the nets that it touched, and a new wire can come out longer than the
# estimate that it sized on, leaving a pin over 110 ps. A further route would
# lay those nets again. RVT, LVT and SLVT cells share their outline and pins,
# so here the driver of each net over the limit takes the next faster
# threshold voltage, RVT to LVT and then LVT to SLVT, with no placement or
# routing change. Clock nets are left alone, as B0 keeps the clock tree. The
# stage writes its database in every case; the pins left over the limit, with
# setup and hold after the swap, go to reports/5_swap_left.rpt and the log,
# and the sign-off judges them, so that a miss here does not keep the levels
# built on this one from their sign-off.
#
# Function mode only: a session holds one mode's constraints, the sign-off
# times shift mode too, and the swapped cells are combinational drivers off
# the scan path.

set out build/sau_$::env(B0_LEVEL)_b0
set ::env(B0_DB) $out/5_fix.odb
source flow/b0/session.tcl
set block [ord::get_db_block]
file mkdir $out/fix

# The last-violation stage's extraction of this database, written after the
# database itself. Extracting here would drop the router's patches from the
# database that this stage writes: a first version did, and the sign-off's
# deck then read 15,547 V1 enclosures and 1,962 corner spacings on M2 and M3.
read_parasitics $out/fix/fix.spef
read_mode func
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators -digits 1

set faster {R L L SL}
set swapped 0
for {set round 1} {$round <= 2} {incr round} {
  set drivers {}
  foreach corner $corners {
    dict for {pin slew} [slew_failures $corner] {
      set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
      if {$net eq "" || [is_clock_net $net]} {
        puts "b0_swap $pin $slew ps: clock or unconnected net, left alone"
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        dict set drivers [get_full_name [get_cells -of_objects $driver]] $pin
      }
    }
  }
  if {![dict size $drivers]} {
    break
  }
  dict for {name pin} $drivers {
    set cell [get_property [get_cells $name] ref_name]
    if {![regexp {^(.+_ASAP7_75t_)(R|L)$} $cell -> base vt]} {
      puts "b0_swap $name $cell (for $pin): no faster threshold voltage"
      continue
    }
    set new $base[dict get $faster $vt]
    replace_cell $name $new
    incr swapped
    puts "b0_swap round $round: $name $cell -> $new (for $pin)"
  }
}
puts "b0_swap [$block getName]: $swapped cells swapped"

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach corner $corners {
  report_checks -path_delay min -corner $corner -format end -group_path_count 5
}
report_check_types -max_slew -max_capacitance -violators -digits 1

set left 0
set report [open $out/reports/5_swap_left.rpt w]
foreach corner $corners {
  dict for {pin slew} [slew_failures $corner] {
    puts $report [format "%s %s %.1f ps" $corner $pin $slew]
    incr left
  }
}
set setup [get_property [lindex [find_timing_paths -path_delay max -sort_by_slack] 0] slack]
set hold [get_property [lindex [find_timing_paths -path_delay min -sort_by_slack] 0] slack]
set summary [format "setup %.1f ps, hold %.1f ps, %d pins over the limit" $setup $hold $left]
puts $report "after the swap: $summary"
close $report
puts "b0_swap after: $summary"
if {$left > 0 || $setup < 0 || $hold < 0} {
  puts "b0_swap: misses left for the sign-off, listed in $out/reports/5_swap_left.rpt"
}
write_db $out/5_swap.odb
