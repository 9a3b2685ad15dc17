# Revision B0 repair steps on a routed A0 database, sourced by each level's ECO stage
#
# The level's stage sets design, mode, a0_path, spef and out. Each pass
# repairs transitions, setup and hold in its own mode. Timing uses A0's extracted
# parasitics, so a net that an earlier pass split keeps its old annotation
# until B0 is routed and extracted again.

set block [ord::get_db_block]
set slow_corner [lindex $corners 0]

# Clock-tree cells and the pins of every clock net
proc clock_tree_state {} {
  set state {}
  foreach net [sta::find_all_clk_nets] {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
      if {[$iterm isOutputSignal]} {
        dict set state cell:[$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      }
    }
    dict set state net:[$net getName] [lsort $pins]
  }
  return $state
}

# A0 instances, for the change count
set a0_db [odb::dbDatabase_create]
odb::read_db $a0_db $a0_path
set a0 [snapshot [[$a0_db getChip] getBlock]]
set before [snapshot $block]

# Fill comes out so that new cells can stand beside their sinks
remove_fillers
read_parasitics $spef
read_mode $mode
routing_layers
global_route -start_incremental

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
set clock_tree [clock_tree_state]

# Transitions
# Each mode's case analysis opens other arcs, so both passes repair them. As
# in A0's repair stage, failing nets whose loads lie more than 20 um from the
# driver get a buffer halfway and the rest a larger driver, timed on the
# extracted wires. The nets that this splits are timed without wires until B0
# is routed, so the repair aims at 100 ps, 10 ps inside the limit, which the
# margins file then sets back. Clock nets are left alone.
report_check_types -max_slew -violators -digits 1
set_max_transition 100 [current_design]
buffer_long_nets $slow_corner b0 20
foreach corner $corners {
  upsize_slow_drivers $corner b0
}

# Slew buffers sized to their driver
# A driver with no larger size gets a BUFx12f, whose input alone can load a
# weak driver (an HB delay cell, an OA21x2) over the limit. Such a buffer takes
# the largest size at which both its input net and its own net pass. The new
# nets have no wires yet, so a small buffer would pass here and fail once routed.
set buffer_sizes {BUFx10 BUFx8 BUFx6f BUFx5 BUFx4f BUFx4 BUFx3 BUFx2}
foreach corner $corners {
  dict for {pin slew} [slew_failures $corner] {
    if {![string match *b0_slew_buffer*/A $pin]} {
      continue
    }
    set inst [get_cells -of_objects [get_pins $pin]]
    set input_net [get_nets -of_objects [get_pins $pin]]
    set output_net [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
    set original [get_property $inst ref_name]
    foreach size $buffer_sizes {
      replace_cell $inst ${size}_ASAP7_75t_R
      if {![net_over_limit $input_net $corner] && ![net_over_limit $output_net $corner]} {
        break
      }
    }
    if {[net_over_limit $input_net $corner] || [net_over_limit $output_net $corner]} {
      replace_cell $inst $original
    }
    puts "b0_slew_buffer [get_full_name $inst] $original -> [get_property $inst ref_name]"
  }
}
read_sdc flow/b0/margins.sdc
report_check_types -max_slew -violators -digits 1
report_worst_slack -max -digits 1

# Setup after the new buffers
# The ECO times its new nets without wires, and B0's route on h9 read 13 ps
# below the ECO's estimate, so every path within 25 ps is swapped to LVT.
source flow/vt_swap.tcl
swap_thresholds $slow_corner 25 12
report_worst_slack -max -digits 1

# Hold with delay cells
# The HB cells give the most delay for one instance, so they are let back in
# for this step only. New nets are timed without wires until B0 is extracted,
# so hold is repaired to 3 ps above the B0 uncertainty.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin 3 -setup_margin 0 -max_buffer_percent 2 -verbose

# Input paths that the repair leaves short, at the top
# As in A0's hold stage at the top, the repair stops adding delay on some
# paths from an input port (on t14, fill_data_q[61] stayed at -1.1 ps at FF
# with 102 ps of setup). Each such endpoint gets a delay cell at its D pin,
# sized for the miss at FF, where an HB4 takes about 36 ps, and only where
# setup has four times the miss and 20 ps more to spare, since the HB cells are
# about three times slower at SS. The partition's ports are timed by their
# budgets and its repair leaves none of these, so the step is the top's alone.
if {$level eq "top"} {
  set input_delays 0
  for {set round 0} {$round < 3} {incr round} {
    set short [dict create]
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 3] {
      set pin [get_property $path_end endpoint]
      set slack [get_property $path_end slack]
      set name [get_full_name $pin]
      if {[get_property [get_property $path_end startpoint] is_port]
          && (![dict exists $short $name] || [lindex [dict get $short $name] 1] > $slack)} {
        dict set short $name [list $pin $slack]
      }
    }
    if {![dict size $short]} {
      break
    }
    dict for {name entry} $short {
      lassign $entry pin slack
      set miss [expr {3.0 - $slack}]
      set cell [expr {$miss > 24 ? "HB4xp67" : $miss > 16 ? "HB3xp67" : $miss > 8 ? "HB2xp67" : "HB1xp67"}]
      if {[get_property $pin slack_max] < 4.0 * $miss + 20.0} {
        puts "b0_input_hold $name: no delay cell, setup [get_property $pin slack_max] ps"
        continue
      }
      insert_buffer -buffer_cell ${cell}_ASAP7_75t_R -load_pins [list $pin] \
        -buffer_name hold_input -net_name hold_input_net
      puts [format "b0_input_hold %s: %s for %.1f ps" $name $cell $slack]
      incr input_delays
    }
  }
  puts "b0_input_hold $design $mode: $input_delays delay cells"
  report_worst_slack -min -digits 1
}
set_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_R}]

# Delay cells beside their sinks
# Each goes to the middle of the pins it drives, and the legalizer then takes
# the nearest free site. In the north band that is the room the floorplan
# left along the top-k array's shift paths.
foreach name [dict get [lindex [compare_snapshots $before [snapshot $block]] 1] added] {
  set inst [$block findInst $name]
  if {![string match hold* [file tail $name]]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load getInst] ne $inst && [$load isInputSignal]} {
        lassign [$load getAvgXY] found x y
        if {$found} {
          incr sum_x $x
          incr sum_y $y
          incr sinks
        }
      }
    }
  }
  if {$sinks > 0} {
    $inst setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
  }
}

# Legalize new and resized cells only
# Every other cell is locked for the legalizer and gets its A0 status back.
set edited [lindex [compare_snapshots $before [snapshot $block]] 1]
set free [concat [dict get $edited added] [dict get $edited resized]]
set held {}
foreach inst [$block getInsts] {
  if {[$inst getName] in $free || [is_physical [$inst getMaster]]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Touched nets lose their wires and get new guides
# A resized flop's clock pin moves with its new master, so its leaf clock net
# is routed again too.
set after [snapshot $block]
lassign [compare_snapshots $before $after] counts names
set touched {}
foreach name [concat [dict get $names added] [dict get $names resized] [dict get $names moved]] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK RESET}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "b0_eco $design $mode: [dict size $touched] nets to route"

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1

# Added or moved instances stay within 2% of A0's, and the clock tree as A0 left it
# A pass that breaks either is kept under another name for a look, never as the stage's result.
name_port_nets
file mkdir $out
set clock_changes 0
set clock_tree_after [clock_tree_state]
dict for {key value} $clock_tree {
  if {![dict exists $clock_tree_after $key] || [dict get $clock_tree_after $key] ne $value} {
    puts "b0_clock_tree $design $mode changed $key"
    incr clock_changes
  }
}
foreach key [dict keys $clock_tree_after] {
  if {![dict exists $clock_tree $key]} {
    puts "b0_clock_tree $design $mode added $key"
    incr clock_changes
  }
}
puts "b0_clock_tree $design $mode: [dict size $clock_tree] cells and nets, $clock_changes changed"
if {![report_changes ${design}_$mode $a0 $after 2.0]} {
  write_db $out/5_eco_${mode}_rejected.odb
  error "more than 2% of $design's instances added or moved"
}
if {$clock_changes > 0} {
  write_db $out/5_eco_${mode}_rejected.odb
  error "$clock_changes clock-tree cells or clock nets of $design changed"
}
write_db $out/5_eco_$mode.odb
