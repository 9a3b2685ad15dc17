# sau_head transition and hold repair on the routed layout, with an ECO route of the touched nets

source flow/asap7_corners.tcl
read_db build/sau_head/5_eco.odb
source flow/asap7_settings.tcl
source flow/eco_route.tcl
file mkdir build/sau_head/reports build/sau_head/hold

# Extracted parasitics
# The threshold swap moved no wire, so the eco stage's extraction still holds.
foreach corner $corners {
  read_spef -corner $corner build/sau_head/eco/route.spef
}

# Constraints
# The flow's constraints leave scan_en free, so one repair covers the
# functional and the shift paths.
set ::clock_tree_built 1
read_sdc constraints/sau_head_flow.sdc
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Room and routing state
set block [ord::get_db_block]
set old_cells {}
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [[$inst getMaster] getName]
}
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -start_incremental

# Transitions
# Global route repairs transitions on placement parasitics, so nets that the
# router detoured come out slow (h9: 118 pins over 150 ps, worst 452 ps). They
# are repaired here against their extracted wires, to 130 ps so that the
# sign-off limit keeps a margin. repair_design is not used: it times each net
# that it splits from a wire-load estimate, which passed nets that routed at
# 260 ps. Nets over 20 um get a buffer halfway, the rest a larger driver.
report_check_types -max_slew -violators -digits 1
source flow/slew_repair.tcl

# Clock pins to 95 ps
# Revision B0 holds signal nets to 110 ps and may not touch the clock tree, so
# A0's tree meets that limit here with a margin for the second route (h10:
# 183.4 ps at a wire buffer of the tree after a detour, 124.1 ps behind a BUFx3).
set_max_transition 95 [current_design]
repair_clock_slew slow route

set_max_transition 130 [current_design]
buffer_long_nets slow route 20
upsize_slow_drivers slow route
report_check_types -max_slew -violators -digits 1
set repaired_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $old_cells [$inst getName]]} {
    dict set repaired_cells [$inst getName] 1
  }
}
puts "Transition repair: [dict size $repaired_cells] cells added"
set new_nets {}
dict for {name unused} $repaired_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set new_nets [$net getName] $net
    }
  }
}
estimate_new_nets [dict values $new_nets]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Setup after the new buffers, by sizing
# A delay cell that the tree stage's hold repair put on a path, timed on
# placement parasitics, can cost more setup than the routed path has (r1: an
# HB4xp67 of 96 ps at SS behind out_ready, into output registers clocked late,
# left setup at -52.1 ps after the threshold swap). Sizing alone, with the delay
# cells allowed, exchanges such a cell for a smaller one; it adds no net, and
# the hold repair below restores hold with setup as its limit. Tried on r1's
# swapped database: 2 cells resized, setup -52.1 to +9.1 ps.
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_dont_use $delay_cells
repair_timing -setup -setup_margin 5 -sequence "sizedown,sizeup,swap" -max_passes 50
set_dont_use $delay_cells
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
source flow/vt_swap.tcl
swap_thresholds slow 15 12
report_worst_slack -max -digits 1

# Hold at SS and FF
# The 5 ps margin covers B0's 10 ps hold uncertainty.
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5 -setup_margin 0 -max_buffer_percent 2 -verbose
set_dont_use $delay_cells

set new_cells {}
set delay_instances {}
set resized_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_cells $name]} {
    lappend new_cells $inst
    if {![dict exists $repaired_cells $name]} {
      lappend delay_instances $inst
    }
  } elseif {[dict get $old_cells $name] ne [[$inst getMaster] getName]} {
    lappend resized_cells $inst
  }
}
puts "Cells added: [llength $new_cells], [llength $delay_instances] of them for hold; cells resized: [llength $resized_cells]"

# Placement and routing
# A pass that adds no cell leaves the routed database as it was.
if {[llength $new_cells] || [llength $resized_cells]} {
  # Delay cells beside their sinks
  # Each delay cell goes to the first old cell that its chain drives, so that
  # the delay is in the cell and not in a long wire. Transition buffers stay
  # at their halfway points. Old cells of unchanged size are locked while the
  # new and resized ones are legalized.
  foreach inst $delay_instances {
    set sink $inst
    while {![dict exists $old_cells [$sink getName]]} {
      set next ""
      foreach iterm [$sink getITerms] {
        if {[$iterm isOutputSignal]} {
          foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
              set next [$load getInst]
              break
            }
          }
        }
      }
      if {$next eq ""} {
        break
      }
      set sink $next
    }
    if {[dict exists $old_cells [$sink getName]] && ![[$sink getMaster] isBlock]} {
      $inst setLocation {*}[$sink getLocation]
    }
  }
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

  # Repair nets that legalization stretched
  set repair_nets {}
  dict for {name unused} $repaired_cells {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set repair_nets [$net getName] $net
      }
    }
  }
  if {[split_far_loads [dict values $repair_nets] route 30]} {
    foreach inst [$block getInsts] {
      if {![dict exists $old_cells [$inst getName]] && ![dict exists $repaired_cells [$inst getName]]
          && [lsearch -exact $delay_instances $inst] < 0} {
        dict set repaired_cells [$inst getName] 1
        lappend new_cells $inst
      }
    }
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # ECO route
  # Every net on a new or resized cell loses its old wire and gets new guides.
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
  global_route -end_incremental -congestion_report_file build/sau_head/reports/5_hold_congestion.rpt

  # The touched nets are routed along their new guides and every other wire
  # stays (flow/eco_route.tcl), up to the router's own end of 64 passes.
  eco_detailed_route build/sau_head/reports/5_hold_drc.rpt build/sau_head/hold/route 8 -verbose 1
}

name_port_nets
write_db build/sau_head/5_hold.odb

# Timing on a new extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/sau_head/hold/route.spef
foreach corner $corners {
  read_spef -corner $corner build/sau_head/hold/route.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner $corners {
  report_checks -path_delay min -corner $corner -format end -group_path_count 5
}
report_check_types -max_slew -max_capacitance -violators -digits 1
report_design_area
