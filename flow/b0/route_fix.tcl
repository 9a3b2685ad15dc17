# Revision B0 last-violation ECO on the routed B0 database, either level

set out build/sau_$::env(B0_LEVEL)_b0
set ::env(B0_DB) $out/5_route.odb
source flow/b0/session.tcl
set block [ord::get_db_block]
file mkdir $out/reports $out/fix

# Extraction of B0's own route, which the route stage made after writing its
# database. The session does not extract before its own route: on the routed
# partition, an extraction in the session followed by a route of 21 nets with
# the other wires kept left 794,980 markers after a third of the router's
# first pass, where the same route without the extraction left 73 (run record
# "B0 route with kept wires, and make signoff by level").
source flow/eco_route.tcl
read_parasitics $out/route/route.spef
read_mode func
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators -digits 1

# A cell that drives a clock net belongs to the clock tree
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Filler, tap and other cells without logic (is_physical)
source flow/b0/changes.tcl

# Distance from a cell's place before legalization, in um
proc displacement {inst start dbu} {
  lassign [dict get $start [$inst getName]] x0 y0
  lassign [$inst getLocation] x1 y1
  return [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
}

# A cell that the shift may push aside
proc shift_movable {inst} {
  return [expr {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]
    && ![is_physical [$inst getMaster]] && ![drives_clock $inst]}]
}
source flow/b0/shift_legalize.tcl

# The placer's legalizer on the cells named in free, every other cell locked,
# then the placement check either way
proc legalize_edited {block free} {
  set locked {}
  if {[llength $free]} {
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $free} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

set old_cells {}
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [[$inst getMaster] getName]
}
routing_layers
global_route -start_incremental

# Transitions over 100 ps
# B0's route lays nets again along their guides, and a net can come out
# longer than the ECO timed it. The drivers of slow nets are sized up on B0's
# extracted wires, to 100 ps so that the route that follows keeps them under
# 110 ps. A sized cell's larger input loads its own driver, so the sizing runs
# again on what it changed, three rounds at most.
set_max_transition 100 [current_design]
for {set round 0} {$round < 3} {incr round} {
  foreach corner $corners {
    upsize_slow_drivers $corner b0fix
  }
}

# Slew buffers sized to their driver
# A driver with no larger size gets a BUFx12f, whose input alone can load a
# weak driver over the limit. Each such buffer takes the size with the lowest
# slew on its input and output nets, its new output net carrying the wire of
# its half-perimeter.
set block [ord::get_db_block]
set buffer_sizes {BUFx12f BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3 BUFx2}
foreach inst [get_cells -quiet -hierarchical *b0fix_slew_buffer*] {
  set input_net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == input"]]
  set output_net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
  estimate_new_nets [list [$block findNet [get_full_name $output_net]]]
  set original [get_property $inst ref_name]
  set best ""
  set best_slew 0.0
  foreach size $buffer_sizes {
    replace_cell $inst ${size}_ASAP7_75t_R
    set slew [expr {max([worst_pin_slew $input_net], [worst_pin_slew $output_net])}]
    if {$best eq "" || $slew < $best_slew} {
      set best $size
      set best_slew $slew
    }
  }
  replace_cell $inst ${best}_ASAP7_75t_R
  puts [format "b0fix_slew_buffer %s %s -> %s, worst slew %.1f" [get_full_name $inst] $original \
    [get_property $inst ref_name] $best_slew]
}
read_sdc flow/b0/margins.sdc
report_check_types -max_slew -violators -digits 1

# Setup on B0's route
# B0's route lays the top's input paths again, and a path that the ECO timed
# without its new wires can lose setup there. Paths within 10 ps of setup take
# LVT cells on B0's extraction, as in the ECO, and the hold repair below keeps
# a setup margin of 0.
source flow/vt_swap.tcl
swap_thresholds [lindex $corners 0] 10 12
report_worst_slack -max -digits 1

# Hold with B0's uncertainty
# Function mode only, in which the resized drivers' paths are timed. A session
# holds one mode's constraints, and the sign-off times shift mode.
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
puts "b0_fix [$block getName]: cells added [llength $new_cells], resized [llength $resized_cells]"

# Placement and routing
# Only the new and resized cells move, and the cells that they push aside.
if {[llength $new_cells] || [llength $resized_cells]} {
  # Legalization by shifting within rows
  # The placer's legalizer, with every other cell locked, takes the nearest
  # free sites for each cell in turn, which in full rows can be many um from
  # the cell's place and leaves its driver a long wire. Each edited cell takes
  # the place that costs the least movement in all, its neighbours in the row
  # pushed aside; the placer's legalizer takes only a cell that finds no such
  # place. Clock-tree cells, macros and physical cells stay where they are, as
  # B0 keeps them.
  set dbu [$block getDbUnitsPerMicron]
  set start {}
  foreach inst [$block getInsts] {
    dict set start [$inst getName] [$inst getLocation]
  }
  set edited [lmap inst [concat $new_cells $resized_cells] {$inst getName}]
  set left_over [shift_legalize $block $edited shift_movable]
  puts "b0_fix edited cells left for the placer's legalizer: [llength $left_over] $left_over"
  legalize_edited $block $left_over
  set moved 0
  set farthest 0.0
  foreach inst [$block getInsts] {
    set distance [displacement $inst $start $dbu]
    if {$distance > 0} {
      incr moved
      set farthest [expr {max($farthest, $distance)}]
      puts [format "b0_fix legalized %s %s %.2f um" [$inst getName] [[$inst getMaster] getName] $distance]
    }
  }
  puts [format "b0_fix legalization: %d cells moved, farthest %.2f um" $moved $farthest]

  set touched {}
  set shifted {}
  foreach inst [$block getInsts] {
    if {[dict get $start [$inst getName]] ne [$inst getLocation]} {
      lappend shifted $inst
    }
  }
  foreach inst [concat $new_cells $resized_cells $shifted] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  puts "b0_fix nets rerouted along new guides: [dict size $touched]"
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file $out/reports/5_fix_congestion.rpt
  # The touched nets are routed along their new guides and every other wire
  # stays (flow/eco_route.tcl), up to the router's own end of 64 passes, on
  # the partition within A0's abstract (flow/b0/session.tcl). The untouched
  # nets keep the wires on which the repair above was timed.
  set blockages [block_outside_a0]
  eco_detailed_route $out/reports/5_fix_drc.rpt $out/reports/5_fix 8 -verbose 1
  unblock $blockages
  set markers [routing_markers $out/reports/5_fix_drc.rpt]
  puts "b0_fix [$block getName]: $markers markers"
  if {$markers > 0} {
    write_db $out/5_fix_rejected.odb
    error "$markers routing markers left in [$block getName]"
  }
}

name_port_nets
write_db $out/5_fix.odb

# Timing on a new extraction
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/fix/fix.spef
read_parasitics $out/fix/fix.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach corner $corners {
  report_checks -path_delay min -corner $corner -format end -group_path_count 5
}
set_max_transition 110 [current_design]
report_check_types -max_slew -max_capacitance -violators -digits 1
