# Port registers against the mean clock arrival of every register

# Register clock pins as the sign-off counts them: edge-triggered, clock gates
# and macros left out
proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
    if {![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set values [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# Timing after a change to one cell
# The nets on its pins are estimated again and every delay recomputed, because
# a resized or reconnected cell otherwise keeps its old delays.
proc update_cell_timing {name} {
  foreach net [get_nets -quiet -of_objects [get_pins -quiet $name/*]] {
    est::estimate_parasitic_net $net
  }
  sta::delays_invalid
}

# Offsets from the all-register mean, late arrival at the first corner
# Returns {mean min max worst over cost}. The cost sums the squares of what
# lies beyond the goal, so it falls as the registers come in.
proc port_offsets {all_pins port_pins window goal} {
  set mean [mean_arrival $all_pins]
  set values [lmap pin $port_pins {get_property $pin arrival_max_rise}]
  set worst 0.0
  set over 0
  set cost 0.0
  foreach value $values {
    set offset [expr {abs($value - $mean)}]
    set worst [expr {max($worst, $offset)}]
    if {$offset > $window} {
      incr over
    }
    if {$offset > $goal} {
      set cost [expr {$cost + ($offset - $goal) ** 2}]
    }
  }
  return [list $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $worst $over $cost]
}

proc report_port_offsets {all_pins port_pins window label} {
  lassign [port_offsets $all_pins $port_pins $window $window] mean low high worst over
  puts [format "Port registers %s: %d registers, mean %.1f ps; %d port registers %.1f to %.1f ps, worst %.1f ps from the mean, %d over %.1f ps" \
    $label [llength $all_pins] $mean [llength $port_pins] $low $high $worst $over $window]
  set offsets [lmap pin $port_pins {list [expr {[get_property $pin arrival_max_rise] - $mean}] [get_full_name $pin]}]
  foreach entry [lrange [lsort -real -decreasing -index 0 [lmap entry $offsets {list [expr {abs([lindex $entry 0])}] {*}$entry}]] 0 4] {
    lassign $entry size offset name
    puts [format "  %+.1f ps %s on %s" $offset $name [[[sta::sta_to_db_pin [get_pins $name]] getNet] getName]]
  }
  return $worst
}

# Clock buffers above a clock pin, leaf first, up to the first clock gate or port
proc clock_buffers_above {iterm} {
  set buffers {}
  while {1} {
    set driver [net_driver [$iterm getNet]]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return $buffers
    }
    lappend buffers $driver
    set iterm [$driver findITerm A]
  }
}

# Branch buffers
# Most late port registers sit behind the long-wire repeaters that
# repair_clock_nets adds (BUFx3 to BUFx6f, 35 to 45 ps a span). Every clock
# buffer above a late port register is tried at BUFx12f and BUFx16f with its
# own threshold voltage, and the size that lowers the cost most is kept. The
# macro taps and the root's delay chain are left alone. Other registers below
# move too, so the all-register mean is taken again after every trial.
proc strengthen_port_branches {all_pins port_pins window goal max_slew} {
  set order {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  set mean [mean_arrival $all_pins]
  set counts [dict create]
  foreach pin $port_pins {
    if {[get_property $pin arrival_max_rise] <= $mean + $goal} {
      continue
    }
    foreach buffer [clock_buffers_above [sta::sta_to_db_pin $pin]] {
      set name [$buffer getName]
      if {![string match *_clock_tap $name] && ![string match delaybuf_* $name]} {
        dict incr counts $name
      }
    }
  }
  set candidates [lsort -integer -decreasing -stride 2 -index 1 $counts]
  set cost [lindex [port_offsets $all_pins $port_pins $window $goal] end]
  set resized 0
  foreach {name count} $candidates {
    set master [get_property [get_cells $name] ref_name]
    if {![regexp {^(BUFx[0-9]+f?)_(.*)$} $master -> old_size suffix]} {
      continue
    }
    set loads [get_pins -of_objects [get_nets -of_objects [get_pins $name/Y]] -filter direction==input]
    set best ""
    foreach size {BUFx12f BUFx16f} {
      if {[lsearch $order $size] <= [lsearch $order $old_size]} {
        continue
      }
      replace_cell $name ${size}_$suffix
      update_cell_timing $name
      set trial [lindex [port_offsets $all_pins $port_pins $window $goal] end]
      set slew [tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin slew_max_rise}]]
      if {$trial < $cost - 1.0 && $slew <= $max_slew} {
        set best ${size}_$suffix
        set cost $trial
      }
    }
    if {$best ne ""} {
      replace_cell $name $best
      incr resized
      puts [format "  %s above %d late port registers: %s to %s" $name $count $master $best]
    } else {
      replace_cell $name $master
    }
    update_cell_timing $name
  }
  puts [format "Branch buffers: %d of %d resized" $resized [llength [dict keys $counts]]]
  return $resized
}

# Register moves
# A port register still outside the goal goes to a nearby clock net of its own
# branch whose registers are clocked nearer the mean. No buffer is added, and
# a net takes at most max_loads loads.
proc move_port_registers {all_pins port_pins goal max_distance max_loads max_slew} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Clock nets with register loads
  set nets [dict create]
  foreach pin $all_pins {
    set iterm [sta::sta_to_db_pin $pin]
    set net [$iterm getNet]
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    dict lappend nets $net [get_property $pin arrival_max_rise]
  }
  set entries {}
  dict for {net values} $nets {
    set driver [net_driver $net]
    lappend entries [list $net [clock_gate_branch [$driver findITerm A]] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [llength [$net getITerms]] {*}[$driver getLocation]]
  }

  set mean [mean_arrival $all_pins]
  set moved 0
  set touched [dict create]
  foreach pin $port_pins {
    set arrival [get_property $pin arrival_max_rise]
    if {abs($arrival - $mean) <= $goal} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set branch [clock_gate_branch $iterm]
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set best_offset [expr {abs($arrival - $mean) - 5.0}]
    set index 0
    set best_index -1
    foreach entry $entries {
      lassign $entry net net_branch net_arrival load_count net_x net_y
      set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
      set offset [expr {abs($net_arrival - $mean) + 0.5 * $distance}]
      if {$net ne [$iterm getNet] && $net_branch eq $branch && $distance <= $max_distance
          && $load_count < $max_loads && $offset < $best_offset} {
        set best $net
        set best_offset $offset
        set best_index $index
      }
      incr index
    }
    if {$best eq ""} {
      continue
    }
    dict set touched [[$iterm getNet] getName] 1
    dict set touched [$best getName] 1
    $iterm disconnect
    $iterm connect $best
    lset entries $best_index 3 [expr {[lindex $entries $best_index 3] + 1}]
    incr moved
  }
  foreach name [dict keys $touched] {
    est::estimate_parasitic_net [get_nets $name]
  }
  sta::delays_invalid

  # Slew at the moved registers
  set slew 0.0
  foreach name [dict keys $touched] {
    foreach load [get_pins -of_objects [get_nets $name] -filter direction==input] {
      set slew [expr {max($slew, [get_property $load slew_max_rise])}]
    }
  }
  puts [format "Register moves: %d port registers moved, %d clock nets touched, worst slew there %.1f ps at SS" \
    $moved [dict size $touched] $slew]
  if {$slew > $max_slew} {
    error "move_port_registers: clock slew $slew ps over $max_slew ps"
  }
  return $moved
}

# Repeater bypass
# A buffer below a long-wire repeater, above late port registers, is tried on
# the repeater's input net, one stage higher, and kept where the cost falls.
# A repeater left without loads is removed.
proc bypass_port_repeaters {all_pins port_pins window goal max_slew} {
  set block [ord::get_db_block]
  set mean [mean_arrival $all_pins]
  set counts [dict create]
  foreach pin $port_pins {
    if {[get_property $pin arrival_max_rise] <= $mean + $goal} {
      continue
    }
    foreach buffer [clock_buffers_above [sta::sta_to_db_pin $pin]] {
      set parent [net_driver [[$buffer findITerm A] getNet]]
      if {$parent ne "" && [regexp {^(wire|max_length)[0-9]+$} [$parent getName]]
          && [net_driver [[$parent findITerm A] getNet]] ne ""} {
        dict incr counts [$buffer getName]
      }
    }
  }
  set cost [lindex [port_offsets $all_pins $port_pins $window $goal] end]
  set bypassed 0
  set removed 0
  foreach {name count} [lsort -integer -decreasing -stride 2 -index 1 $counts] {
    set buffer [$block findInst $name]
    if {$buffer eq "NULL"} {
      continue
    }
    set input [$buffer findITerm A]
    set parent [net_driver [$input getNet]]
    if {$parent eq ""} {
      continue
    }
    set old_net [$input getNet]
    set new_net [[$parent findITerm A] getNet]
    $input disconnect
    $input connect $new_net
    foreach net [list $old_net $new_net [[$buffer findITerm Y] getNet]] {
      est::estimate_parasitic_net [get_nets [$net getName]]
    }
    sta::delays_invalid
    set trial [lindex [port_offsets $all_pins $port_pins $window $goal] end]
    set loads [get_pins -of_objects [get_nets [$new_net getName]] -filter direction==input]
    set slew [tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin slew_max_rise}]]
    if {$trial < $cost - 1.0 && $slew <= $max_slew} {
      set cost $trial
      incr bypassed
      puts [format "  %s above %d late port registers moved from %s to %s" $name $count [$old_net getName] [$new_net getName]]
      if {[llength [$old_net getITerms]] == 1} {
        set parent_name [$parent getName]
        odb::dbInst_destroy $parent
        odb::dbNet_destroy $old_net
        est::estimate_parasitic_net [get_nets [$new_net getName]]
        sta::delays_invalid
        incr removed
        puts "  $parent_name removed"
      }
    } else {
      $input disconnect
      $input connect $old_net
      foreach net [list $old_net $new_net] {
        est::estimate_parasitic_net [get_nets [$net getName]]
      }
      sta::delays_invalid
    }
  }
  puts [format "Repeater bypass: %d of %d buffers moved up, %d repeaters removed" $bypassed [dict size $counts] $removed]
  return $bypassed
}

# Early registers
# A port register still early by more than the goal gets its own BUFx2, kept
# only where the cost falls.
proc delay_early_port_registers {all_pins port_pins window goal} {
  estimate_parasitics -placement
  set mean [mean_arrival $all_pins]
  set cost [lindex [port_offsets $all_pins $port_pins $window $goal] end]
  set added 0
  foreach pin $port_pins {
    if {[get_property $pin arrival_max_rise] >= $mean - $goal} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set old_net [$iterm getNet]
    insert_buffer -net [get_nets [$old_net getName]] -load_pins $pin -buffer_cell BUFx2_ASAP7_75t_R \
      -buffer_name port_delay -net_name port_delay_net
    set new_net [$iterm getNet]
    set buffer [net_driver $new_net]
    estimate_parasitics -placement
    set trial [lindex [port_offsets $all_pins $port_pins $window $goal] end]
    if {$trial < $cost - 1.0} {
      set cost $trial
      incr added
      puts [format "  %s delayed to %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
    } else {
      $iterm disconnect
      $iterm connect $old_net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $new_net
      estimate_parasitics -placement
    }
  }
  puts [format "Early port registers: %d delay buffers" $added]
  return $added
}
