# sau_top setup repair by threshold swap on the routed layout, after the
# routed repair stage
#
# The routed repair stage sizes its input-hold delay cells and trims them
# while the nets that it changes have no wires, and its route then lays those
# nets: an input path through the delay cells can come out short of setup at
# SS. RVT and LVT cells share their outline and pins, so a swap needs no
# placement or routing change, and the database keeps the router's wires and
# patches. The session reads the routed repair stage's extraction, which that
# stage made after writing its database (an extraction here, before this
# database is written, would drop the router's patches), and reads the SDC
# after the parasitics, so that the port budgets count from the clock
# arrivals on the extracted tree.
#
# Each endpoint with less than 15 ps of setup slack at SS has the RVT cells of
# its worst path taken to LVT one at a time, nearest the endpoint first, until
# it has the 15 ps. A path from an input port needs 41 ps here: its budget
# counts from the clock's mean arrival at the registers, which this session
# takes over the top's registers alone and flat timing (flow/flat) over the
# partitions' too. In run r4 flat timing's reference arrived 25.9 ps later
# (u_head3's u_softmax/g_slot[0].magnitude[22] at 1,044.7 ps against
# g_slice[0].u_slice/head_fill_addr[7] at 1,018.8 ps), so that fill_data[119]
# had +15.0 ps here and +22.6 ps in the top's sign-off, and -3.3 ps in flat
# timing. The 41 ps are the 15 ps and 26 ps for that shift. A swap stays only if the worst hold slack through the
# cell's output, at SS and FF, keeps the 5 ps margin of the routed repair
# stage; a swap is exact here, since no wire changes. Clock-net drivers and
# the partitions are left alone. The stage writes its database in every case
# and logs setup and hold before and after; the sign-off judges them.

source flow/sau_top/corners.tcl
read_liberty -corner ss build/sau_top/sau_head_ss.lib
read_liberty -corner ff build/sau_top/sau_head_ff.lib
read_db build/sau_top/5_hold.odb
source flow/sau_top/settings.tcl
source flow/slew_repair.tcl
read_spef -corner ss build/sau_top/hold/route.spef
read_spef -corner ff build/sau_top/hold/route.spef
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
file mkdir build/sau_top/reports

set setup_target 15.0
set port_setup_target 41.0
set hold_margin 5.0

proc worst_slack {delay} {
  return [get_property [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0] slack]
}

# Worst hold slack through an instance's outputs, or an empty string if one
# of them drives a clock net
proc output_hold {name} {
  set worst ""
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [is_clock_net $net]} {
      return ""
    }
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? 1e9 : $worst}]
}

puts [format "route_swap before: setup %.1f ps, hold %.1f ps" [worst_slack max] [worst_slack min]]
report_tns -digits 1
report_checks -path_delay max -corner ss -format end -group_path_count 10

# The endpoints and their paths' cells are named first and judged after: a
# slack query during the walk along a path frees the path.
set work {}
foreach path_end [find_timing_paths -path_delay max -corner ss -group_path_count 2000 -endpoint_path_count 1 \
                    -slack_max $port_setup_target] {
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set target $setup_target
  if {[get_property [get_property $path_end startpoint] is_port]} {
    set target $port_setup_target
  }
  if {[get_property $path_end slack] >= $target} {
    continue
  }
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[string match *_ASAP7_75t_R [get_property $cell ref_name]]} {
      lappend cells [get_full_name $cell]
    }
  }
  lappend work $endpoint $target [lreverse $cells]
}
puts "route_swap: [expr {[llength $work] / 3}] endpoints under their setup target at SS\
  ($setup_target ps, $port_setup_target ps from input ports)"

set swapped 0
set kept 0
foreach {endpoint target cells} $work {
  set pin [get_pins -quiet $endpoint]
  if {$pin eq ""} {
    set pin [get_ports $endpoint]
  }
  set before [get_property $pin slack_max]
  foreach name $cells {
    if {[get_property $pin slack_max] >= $target} {
      break
    }
    set master [get_property [get_cells $name] ref_name]
    if {![string match *_ASAP7_75t_R $master] || [output_hold $name] eq ""} {
      continue
    }
    replace_cell $name [string range $master 0 end-1]L
    if {[output_hold $name] < $hold_margin} {
      replace_cell $name $master
      incr kept
      puts [format "route_swap: %s kept at RVT for hold (%s)" $name $endpoint]
      continue
    }
    incr swapped
  }
  puts [format "route_swap %s: setup %.1f to %.1f ps" $endpoint $before [get_property $pin slack_max]]
}

puts [format "route_swap after: %d cells to LVT, %d kept for hold, setup %.1f ps, hold %.1f ps" \
  $swapped $kept [worst_slack max] [worst_slack min]]
report_tns -digits 1
report_checks -path_delay max -corner ss -format end -group_path_count 10
foreach corner {ss ff} {
  report_checks -path_delay min -corner $corner -format end -group_path_count 5
}

write_db build/sau_top/5_swap.odb
