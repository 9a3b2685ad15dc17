# sau_head last-violation ECO on the routed layout: transitions by driver size, hold by delay cells

source flow/asap7_corners.tcl
read_db build/sau_head/5_hold.odb
source flow/asap7_settings.tcl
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

# Transitions over 140 ps
# The repair stage sizes a slow driver without looking at its own input, so a
# large new size can slow the net in front of it (h11: place10418 to BUFx24
# left its 78 um input net at 150.3 ps). Such a net's driver is sized up here.
source flow/slew_repair.tcl
upsize_slow_drivers slow fix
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
# Only the new and resized cells move. The touched nets get new guides and
# every signal net is routed again along its guides, because a route that kept
# the other wires stopped with DRT-1231 on two scan-enable pins (h11), as the
# repair stage's had.
if {[llength $new_cells] || [llength $resized_cells]} {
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
  puts "Nets rerouted: [dict size $touched]"
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file build/sau_head/reports/5_fix_congestion.rpt
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route \
    -droute_end_iter 12 \
    -output_drc build/sau_head/reports/5_fix_drc.rpt \
    -save_guide_updates \
    -verbose 1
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
