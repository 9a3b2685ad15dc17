# sau_top clock trim and hold repair on the routed layout, with an ECO route of the touched nets

source flow/sau_top/corners.tcl
read_liberty -corner ss build/sau_top/sau_head_ss.lib
read_liberty -corner ff build/sau_top/sau_head_ff.lib
read_db build/sau_top/5_eco.odb
source flow/sau_top/settings.tcl
source flow/eco_route.tcl
file mkdir build/sau_top/reports build/sau_top/hold

# Extracted parasitics
# The threshold swap moved no wire, so the eco stage's extraction still holds.
read_spef -corner ss build/sau_top/eco/route.spef
read_spef -corner ff build/sau_top/eco/route.spef
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source flow/sau_top/clock_balance.tcl
source flow/port_balance.tcl
set views {ss build/sau_top/sau_head_ss.lib ff build/sau_top/sau_head_ff.lib}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Room for new cells
remove_fillers
set block [ord::get_db_block]
set old_cells {}
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] 1
}
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# Clock on the extracted wires
# Leaf drivers are sized for the clock-pin slew at TT (60 ps, about 0.75 of
# SS), and the group chains are set against the partitions' registers. Both
# change the clock after the threshold swap, so setup is repaired again below.
report_partition_clocks $views
report_port_window "as routed"
set resized_cells [repair_clock_leaf_slew ss 65 3]
set insertion [view_insertion [dict get $views ss]]
retrim_trunk_chains [expr {([dict get $insertion min] + [dict get $insertion max]) / 2.0}] 4
report_port_window "after the routed trim"

# Port budgets against the trimmed tree
read_sdc $::env(TOP_SDC)

# Scan inputs
# The shift constraints cannot be read beside the functional ones (their port
# delays share reference pins), so the scan inputs are timed for hold here
# with the shift mode's input delay. Their setup stays cut, since shift runs
# at 200 MHz. With scan_en held high, OpenSTA passes no clock through the
# clock gates, so the functional case analysis is kept.
unset_path_exceptions -from [get_ports {scan_in[*]}]
set_false_path -setup -from [get_ports {scan_in[*]}]
report_checks -path_delay min -corner ss -through [get_ports {scan_in[32]}] -format end

# Setup after the clock changes
source flow/vt_swap.tcl
swap_thresholds ss 15 12
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Hold at SS and FF
# The 5 ps margin covers B0's 10 ps hold uncertainty.
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5 -setup_margin 0 -max_buffer_percent 5 -verbose

# Input paths that the repair leaves short
# The repair stops adding delay on some input-port paths and works on others
# (t11 kept fill_addr_q[3] at -2.8 ps, and the first run of this stage with the
# routed trim kept fill_data_q[76] at -13.9 ps). Each such endpoint gets a
# delay cell at its D pin, sized for the miss at FF, where an HB4 takes about
# 36 ps. A cell goes in only where setup has four times the miss and 20 ps more
# to spare, since the HB cells are about three times slower at SS.
set input_delays 0
for {set round 0} {$round < 3} {incr round} {
  set short [dict create]
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 5] {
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
    set miss [expr {5.0 - $slack}]
    set cell [expr {$miss > 24 ? "HB4xp67" : $miss > 16 ? "HB3xp67" : $miss > 8 ? "HB2xp67" : "HB1xp67"}]
    if {[get_property $pin slack_max] < 4.0 * $miss + 20.0} {
      puts "No delay cell at $name: setup [get_property $pin slack_max] ps"
      continue
    }
    insert_buffer -buffer_cell ${cell}_ASAP7_75t_R -load_pins [list $pin] \
      -buffer_name input_hold -net_name input_hold_net
    incr input_delays
  }
  puts "Input hold round $round: [dict size $short] endpoints under 5 ps, $input_delays delay cells so far"
}

# Delay cells trimmed to the hold they serve
# Both steps above size their cells for hold alone, and an HB cell is about
# three times slower at SS than at FF (t12 kept fill_data_q[49] at -9.2 ps
# setup with +30.8 ps of hold). Every endpoint with less than 20 ps of setup
# at SS has the HB cells that drive it alone stepped down, nearest the D pin
# first, through the smaller HB cells, a BUFx2 and no cell, while its hold at
# FF and SS keeps the 5 ps margin. A step stops once setup has the 20 ps,
# because the nets changed here are timed without wires until the route
# (t12 lost up to 12 ps of setup on these paths there).
proc endpoint_delay_cells {pin} {
  set cells {}
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [llength [get_ports -quiet -of_objects $net]]
        || [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] != 1} {
      break
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {![regexp {^(HB[1-4]xp67|BUFx[0-9]+[a-z]*)_ASAP7_75t_} [get_property $cell ref_name]]} {
      break
    }
    if {[string match HB* [get_property $cell ref_name]]} {
      lappend cells $cell
    }
    set pin [get_pins -of_objects $cell -filter "direction==input"]
  }
  return $cells
}

proc delay_lib_cell {size vt} {
  set lib_cell [lindex [get_lib_cells -quiet */${size}_ASAP7_75t_$vt] 0]
  if {$lib_cell eq ""} {
    set lib_cell [lindex [get_lib_cells */${size}_ASAP7_75t_R] 0]
  }
  return $lib_cell
}

set setup_guard 20.0
set hold_margin 5.0
set delay_steps {HB4xp67 HB3xp67 HB2xp67 HB1xp67 BUFx2 none}
set trimmed_nets {}
set trim_removed 0
set trim_cells [dict create]
set trim_endpoints [dict create]
for {set round 0} {$round < 2} {incr round} {
  set endpoints [dict create]
  foreach path_end [find_timing_paths -path_delay max -corner ss -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max $setup_guard] {
    set pin [get_property $path_end endpoint]
    if {![get_property $pin is_port]} {
      dict set endpoints [get_full_name $pin] $pin
    }
  }
  dict for {name pin} $endpoints {
    set setup_before [get_property $pin slack_max]
    set hold_before [get_property $pin slack_min]
    set changes {}
    foreach cell [endpoint_delay_cells $pin] {
      if {[get_property $pin slack_max] >= $setup_guard} {
        break
      }
      set cell_name [get_full_name $cell]
      regexp {^(.*)_ASAP7_75t_(.*)$} [get_property $cell ref_name] -> size vt
      set input [get_pins -of_objects $cell -filter "direction==input"]
      set output [get_pins -of_objects $cell -filter "direction==output"]
      set in_net [get_nets -of_objects $input]
      set out_net [get_nets -of_objects $output]
      set load [get_pins -of_objects $out_net -filter "direction==input"]
      set kept $size
      foreach step [lrange $delay_steps [expr {[lsearch $delay_steps $size] + 1}] end] {
        if {$step eq "none"} {
          disconnect_pin $out_net $load
          connect_pin $in_net $load
        } else {
          replace_cell $cell [delay_lib_cell $step $vt]
        }
        if {[get_property $pin slack_min] < $hold_margin} {
          if {$step eq "none"} {
            disconnect_pin $in_net $load
            connect_pin $out_net $load
          } else {
            replace_cell $cell [delay_lib_cell $kept $vt]
          }
          break
        }
        set kept $step
        if {[get_property $pin slack_max] >= $setup_guard} {
          break
        }
      }
      if {$kept eq $size} {
        continue
      }
      lappend changes "$cell_name $size to $kept"
      if {![dict exists $trim_cells $cell_name]} {
        dict set trim_cells $cell_name [list $name $vt $size]
      }
      dict set trim_endpoints $name $pin
      if {$kept eq "none"} {
        delete_instance $cell
        delete_net $out_net
        lappend trimmed_nets [get_full_name $in_net]
        incr trim_removed
      }
    }
    if {[llength $changes]} {
      puts [format "Delay trim %d %s: setup %.1f to %.1f ps, hold %.1f to %.1f ps, %s" $round $name $setup_before \
              [get_property $pin slack_max] $hold_before [get_property $pin slack_min] [join $changes ", "]]
    }
  }

  # Hold on the extraction again
  # Each edit above leaves the nets it touched without parasitics. Reading the
  # extraction again puts them back on every net whose pins are unchanged, and
  # a trimmed endpoint that then misses the hold margin has its cells stepped
  # up again, nearest the D pin first.
  read_spef -corner ss build/sau_top/eco/route.spef
  read_spef -corner ff build/sau_top/eco/route.spef
  dict for {name pin} $trim_endpoints {
    set cells [endpoint_delay_cells $pin]
    while {[get_property $pin slack_min] < $hold_margin} {
      set stepped 0
      foreach cell $cells {
        set cell_name [get_full_name $cell]
        if {![dict exists $trim_cells $cell_name]} {
          continue
        }
        lassign [dict get $trim_cells $cell_name] owner vt original
        regexp {^(.*)_ASAP7_75t_} [get_property $cell ref_name] -> size
        set index [lsearch $delay_steps $size]
        if {$index > [lsearch $delay_steps $original]} {
          replace_cell $cell [delay_lib_cell [lindex $delay_steps [expr {$index - 1}]] $vt]
          puts [format "Delay trim %d %s: hold %.1f ps, %s back to %s" $round $name [get_property $pin slack_min] \
                  $cell_name [lindex $delay_steps [expr {$index - 1}]]]
          set stepped 1
          break
        }
      }
      if {!$stepped} {
        break
      }
    }
  }
}

set trimmed_old {}
set trim_resized 0
set trim_short 0
dict for {cell_name entry} $trim_cells {
  lassign $entry owner vt original
  set inst [$block findInst $cell_name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] ne "${original}_ASAP7_75t_$vt"} {
    incr trim_resized
    if {[dict exists $old_cells $cell_name]} {
      lappend trimmed_old $cell_name
    }
  }
}
dict for {name pin} $trim_endpoints {
  if {[get_property $pin slack_max] < $setup_guard || [get_property $pin slack_min] < $hold_margin} {
    incr trim_short
    puts [format "Delay trim short: %s setup %.1f ps, hold %.1f ps" $name [get_property $pin slack_max] \
            [get_property $pin slack_min]]
  }
}
puts "Delay trim: [dict size $trim_endpoints] endpoints trimmed, $trim_resized cells resized, $trim_removed removed,\
  $trim_short endpoints short of $setup_guard ps setup or $hold_margin ps hold"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set_dont_use $delay_cells
unset_path_exceptions -setup -from [get_ports {scan_in[*]}]
set_false_path -from [get_ports {scan_in[*]}]

set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $old_cells [$inst getName]]} {
    lappend new_cells $inst
  }
}
puts "Cells added: [llength $new_cells], clock drivers sized: [llength $resized_cells],\
  delay cells resized in place: [llength $trimmed_old]"
set resized_cells [concat $resized_cells $trimmed_old]

# New cells beside their sinks
# Each new cell goes to the first old cell that its chain drives, so that the
# delay is in the cell and not in a long wire. Old cells are locked while the
# new and the resized ones are legalized.
if {[llength $new_cells] || [llength $resized_cells] || [llength $trimmed_nets]} {
  foreach inst $new_cells {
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
    if {[dict exists $old_cells [$inst getName]] && [$inst getName] ni $resized_cells && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Fill as the global route stage placed it
set fill_masters {}
foreach vt {R L} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# ECO route
# Every net on a new or resized cell gets new guides from the incremental global route.
if {[llength $new_cells] || [llength $resized_cells] || [llength $trimmed_nets]} {
  set touched {}
  foreach inst [concat $new_cells [lmap name $resized_cells {$block findInst $name}]] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach name $trimmed_nets {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  puts "Nets rerouted: [dict size $touched]"
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -resistance_aware -congestion_report_file build/sau_top/reports/5_hold_congestion.rpt

  # The touched nets are routed along their new guides and every other wire
  # stays (flow/eco_route.tcl), up to the router's own end of 64 passes.
  set_routing_layers -signal M2-M7 -clock M6-M7
  eco_detailed_route build/sau_top/reports/5_hold_drc.rpt build/sau_top/hold/route 8 -verbose 1
}

name_port_nets
write_db build/sau_top/5_hold.odb

# Timing on a new extraction
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/sau_top/hold/route.spef
read_spef -corner ss build/sau_top/hold/route.spef
read_spef -corner ff build/sau_top/hold/route.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_port_window "after the stage's route"
foreach corner {ss ff} {
  report_checks -path_delay min -corner $corner -format end -group_path_count 5
}
unset_path_exceptions -from [get_ports {scan_in[*]}]
set_false_path -setup -from [get_ports {scan_in[*]}]
report_worst_slack -min -digits 1
report_checks -path_delay min -corner ss -through [get_ports {scan_in[32]}] -format end
report_worst_slack -min -digits 1
foreach corner {ss ff} {
  report_checks -path_delay min -corner $corner -format end -group_path_count 5
}
report_design_area
