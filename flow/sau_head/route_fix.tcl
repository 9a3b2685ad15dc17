# sau_head last-violation ECO on the routed layout: transitions by driver size, hold by delay cells

source flow/asap7_corners.tcl
read_db build/sau_head/5_hold.odb
source flow/asap7_settings.tcl
source flow/eco_route.tcl
file mkdir build/sau_head/reports build/sau_head/fix

foreach corner $corners {
  read_spef -corner $corner build/sau_head/hold/route.spef
}
set ::clock_tree_built 1
read_sdc constraints/sau_head_flow.sdc
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set_max_transition 140 [current_design]
report_check_types -max_slew -violators -digits 1

set block [ord::get_db_block]
set old_cells {}
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [[$inst getMaster] getName]
}
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -start_incremental

# Port registers on the routed wires
# The sign-off holds every port register within 55.6 ps of the mean clock
# arrival of all registers. The tree stage aims at 15 ps on placement
# parasitics, and the routed wires can take a leaf well past that. A port
# register more than 45 ps from the mean goes to a nearby register clock net of
# its own branch within 30 um that is clocked nearer the mean, as in the tree
# stage; no cell is added or moved. The tree stage's move estimates the nets
# that it touches, which this session, on the extraction, cannot (setting the
# estimator up over the extraction stops the later repairs with EST-0104), so
# the estimator is turned off for the move: the touched nets keep their
# extracted wires, the new loads without a wire of their own, until the route.
source flow/port_balance.tcl
source flow/port_tree.tcl
rename est::estimate_parasitic_net ::fix_estimate_parasitic_net
proc est::estimate_parasitic_net {net} {}
set register_pins [register_clock_pins]
set port_pins [port_register_clock_pins clk {clk scan_en test_mode scan_in*}]
report_port_offsets $register_pins $port_pins 45.0 "on the routed wires"
set clock_nets_before {}
foreach pin $port_pins {
  dict set clock_nets_before [get_full_name $pin] [[[sta::sta_to_db_pin $pin] getNet] getName]
}
move_port_registers $register_pins $port_pins 45.0 30.0 20 45.0
rename est::estimate_parasitic_net {}
rename ::fix_estimate_parasitic_net est::estimate_parasitic_net
set moved_clock_nets {}
foreach pin $port_pins {
  set iterm [sta::sta_to_db_pin $pin]
  set before [dict get $clock_nets_before [get_full_name $pin]]
  if {[[$iterm getNet] getName] ne $before} {
    dict set moved_clock_nets $before [$block findNet $before]
    dict set moved_clock_nets [[$iterm getNet] getName] [$iterm getNet]
  }
}
report_port_offsets $register_pins $port_pins 45.0 "after the moves"

# Transitions over 140 ps
# The repair stage sizes a slow driver without looking at its own input, so a
# large new size can slow the net in front of it; such a net's driver is sized
# up here. Where a driver has no larger size, a buffer takes the slow wire,
# whose length the routed reading shows and the estimate does not: it is a
# BUFx24 in LVT, and its output net gets new guides. The legalizer places it.
source flow/slew_repair.tcl
upsize_slow_drivers slow fix
set slow_wire_nets {}
foreach inst [$block getInsts] {
  if {[string match "*fix_slew_buffer*" [$inst getName]] && ![dict exists $old_cells [$inst getName]]} {
    replace_cell [get_cells [$inst getName]] BUFx24_ASAP7_75t_L
    set net [[$inst findITerm Y] getNet]
    dict set slow_wire_nets [$net getName] $net
    puts "fix_slew_buffer [$inst getName] BUFx24_ASAP7_75t_L on [$net getName]"
  }
}
# Clock pins to 95 ps, as in the repair stage
# Revision B0 holds every pin to 110 ps and may not touch the clock tree. The
# sizing above leaves clock nets alone, so a slow clock pin gets a larger
# driver or a repeater halfway, as in the repair stage, and the port
# registers' offsets are read again after it.
set_max_transition 95 [current_design]
repair_clock_slew slow fix
set_max_transition 140 [current_design]
report_port_offsets $register_pins $port_pins 45.0 "after the clock repair"

report_check_types -max_slew -violators -digits 1

# Hold at SS and FF
# The clock repairs of the repair stage moved some gated-clock latencies after
# its hold repair had timed them on the old wires.
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 3 -setup_margin 0 -max_buffer_percent 1 -verbose
set_dont_use $delay_cells
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set new_cells {}
set resized_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_cells $name]} {
    lappend new_cells $inst
  } elseif {[dict get $old_cells $name] ne [[$inst getMaster] getName]} {
    lappend resized_cells $inst
  }
}
puts "Cells added: [llength $new_cells]; cells resized: [llength $resized_cells]"

# Placement and routing
# Only the new and resized cells move. The touched nets get new guides and are
# routed along them; every other wire stays (flow/eco_route.tcl).
if {[llength $new_cells] || [llength $resized_cells] || [dict size $moved_clock_nets]} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_cells $name] && [dict get $old_cells $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set touched {}
  foreach inst [concat $new_cells $resized_cells] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  # The moved port registers' clock nets and the slow wires get new guides too
  dict for {name net} $moved_clock_nets {
    dict set touched $name $net
  }
  dict for {name net} $slow_wire_nets {
    dict set touched $name $net
  }
  puts "Nets rerouted: [dict size $touched]"
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file build/sau_head/reports/5_fix_congestion.rpt
  eco_detailed_route build/sau_head/reports/5_fix_drc.rpt build/sau_head/fix/route 8 -verbose 1
}

# A route that leaves a routing marker stops the stage; its database is kept
# for a look. Without a route here the repair stage's markers are counted.
source flow/route_markers.tcl
if {[llength $new_cells] || [llength $resized_cells] || [dict size $moved_clock_nets]} {
  set drc_report build/sau_head/reports/5_fix_drc.rpt
} else {
  set drc_report build/sau_head/reports/5_hold_drc.rpt
}
if {[catch {check_routing_markers $drc_report} message]} {
  write_db build/sau_head/5_fix_rejected.odb
  error $message
}

name_port_nets
write_db build/sau_head/5_fix.odb

# Timing on a new extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/sau_head/fix/route.spef
foreach corner $corners {
  read_spef -corner $corner build/sau_head/fix/route.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner $corners {
  report_checks -path_delay min -corner $corner -format end -group_path_count 5
}
set_max_transition 150 [current_design]
report_check_types -max_slew -max_capacitance -violators -digits 1
report_design_area
