# sau_head setup and transition repair by threshold swap on the routed layout,
# after the last-violation stage
#
# The last-violation stage lays every signal net again after its repairs, and
# the new wires can cost a few ps of setup or leave a net over the transition
# limit that its estimate had passed. RVT and LVT cells share their outline and
# pins, so a swap needs no placement or routing change, and the database keeps
# the router's wires and patches. The session reads the last-violation stage's
# extraction, which that stage made after writing its database (an extraction
# here, before this database is written, would drop the router's patches).
#
# Setup: the RVT cells on every path with less than 5 ps of setup slack at any
# corner go to LVT, in rounds, until no path is under 5 ps or no cell is left.
# Transition: the driver of each signal net over 140 ps at a corner (the
# last-violation stage's target, under the sign-off's 150 ps) goes to LVT.
# A cell goes faster only if every path through it keeps 15 ps of hold slack
# (a cell's swap takes some ps of delay from every path through it), and no
# clock net driver is touched. SLVT is not used. The stage writes its database
# in every case and logs setup, hold and the pins over the limit after the
# swap; the sign-off judges them.

source flow/asap7_corners.tcl
read_db build/sau_head/5_fix.odb
source flow/asap7_settings.tcl

foreach corner $corners {
  read_spef -corner $corner build/sau_head/fix/route.spef
}
set ::clock_tree_built 1
read_sdc constraints/sau_head_flow.sdc
set_max_transition 140 [current_design]
source flow/slew_repair.tcl

set setup_margin 5.0
set hold_guard 15.0
set rounds 12

proc worst_slack {delay} {
  return [get_property [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0] slack]
}

# An RVT cell off the clock network whose output pins keep the hold guard,
# with its LVT master, or an empty string
proc lvt_master {name} {
  global hold_guard
  set cell [get_cells $name]
  set master [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_R $master]} {
    return ""
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [is_clock_net $net]} {
      return ""
    }
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $hold_guard} {
      puts [format "route_swap: %s kept, %.1f ps of hold through it" $name $slack]
      return ""
    }
  }
  return [string range $master 0 end-1]L
}

puts [format "route_swap before: setup %.1f ps, hold %.1f ps" [worst_slack max] [worst_slack min]]
report_check_types -max_slew -violators -digits 1

set done {}
set swapped 0
for {set round 1} {$round <= $rounds} {incr round} {
  # The cells are named first and judged after: a slack query during the
  # walk along the paths frees the paths (the session crashed so).
  set names {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
                      -slack_max $setup_margin] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      dict set names [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  set candidates {}
  foreach name [dict keys $names] {
    if {[dict exists $done $name]} {
      continue
    }
    dict set done $name 1
    set master [lvt_master $name]
    if {$master ne ""} {
      dict set candidates $name $master
    }
  }
  foreach corner $corners {
    dict for {pin slew} [slew_failures $corner] {
      set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
      if {$net eq ""} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set name [get_full_name [get_cells -of_objects $driver]]
        if {[dict exists $done $name] || [dict exists $candidates $name]} {
          continue
        }
        dict set done $name 1
        set master [lvt_master $name]
        if {$master ne ""} {
          dict set candidates $name $master
          puts "route_swap: $name for $pin at $slew ps ($corner)"
        }
      }
    }
  }
  if {![dict size $candidates]} {
    break
  }
  dict for {name master} $candidates {
    replace_cell $name $master
  }
  incr swapped [dict size $candidates]
  puts [format "route_swap round %d: %d cells to LVT, setup %.1f ps, hold %.1f ps" \
    $round [dict size $candidates] [worst_slack max] [worst_slack min]]
}

set left 0
foreach corner $corners {
  incr left [dict size [slew_failures $corner]]
}
puts [format "route_swap after: %d cells to LVT, setup %.1f ps, hold %.1f ps, %d pins over 140 ps" \
  $swapped [worst_slack max] [worst_slack min] $left]
report_tns -digits 1
foreach corner $corners {
  report_checks -path_delay min -corner $corner -format end -group_path_count 5
}
report_checks -path_delay max -format end -group_path_count 5
set_max_transition 150 [current_design]
report_check_types -max_slew -max_capacitance -violators -digits 1

write_db build/sau_head/5_swap.odb
