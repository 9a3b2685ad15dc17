# Port-register clock balance, shared by both levels' tree stages
#
# The specification holds the registers on port paths within 5% of the period
# (55.6 ps) of their mean clock arrival at every corner, so that the port
# budgets, which count from that mean, hold for each of them. The registers on
# port paths are those at the ends of paths from the data inputs and at the
# starts of paths to the outputs; clock gates and macros are left out. A group
# of late registers on one clock net has the buffer that drives the net moved
# to an earlier net of its own branch (behind the same clock gate, or free
# under the same clock port), by as much as the group is late; a group of
# early ones gets a BUFx2 ahead of it.

proc iterm_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# The clock gate that a clock pin sits behind, or root:PORT for a pin fed
# through buffers from a clock port alone
proc clock_gate_branch {iterm} {
  while {1} {
    set net [$iterm getNet]
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      set ports [$net getBTerms]
      return "root:[expr {[llength $ports] ? [[lindex $ports 0] getName] : {}}]"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      return "cell:[$driver getName]"
    }
  }
}

# The clock port that feeds a clock pin, through buffers and clock gates
proc clock_source_port {iterm} {
  while {1} {
    set net [$iterm getNet]
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] ? [[lindex $ports 0] getName] : ""}]
    }
    set next [$driver findITerm A]
    if {$next eq "NULL"} {
      set next [$driver findITerm CLK]
    }
    if {$next eq "NULL"} {
      return ""
    }
    set iterm $next
  }
}

# Clock pins of the registers on port paths that the clock port feeds. Inputs
# matching one of the skip patterns are left out.
proc port_register_clock_pins {clock skip} {
  set inputs {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    set left_out 0
    foreach pattern $skip {
      if {[string match $pattern $name]} {
        set left_out 1
      }
    }
    if {!$left_out} {
      lappend inputs $port
    }
  }
  set names [dict create]
  foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      dict set names [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    if {![get_property $pin is_port]} {
      dict set names [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  set pins {}
  foreach name [dict keys $names] {
    set cell [get_cells $name]
    if {[string match ICG* [get_property $cell ref_name]] || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      continue
    }
    set pin [get_pins -quiet $name/CLK]
    if {$pin ne "" && [clock_source_port [sta::sta_to_db_pin $pin]] eq $clock} {
      lappend pins $pin
    }
  }
  return $pins
}

# Clock tree nets with their branch, arrival and driver location. The moved
# and inserted buffers of this step are left out, so moves never stack.
proc clock_tree_nets {} {
  set nets {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ BUF* || ref_name =~ ICG*"] {
    set output [get_pins -of_objects $cell -filter direction==output]
    set net [[sta::sta_to_db_pin $output] getNet]
    set inst [sta::sta_to_db_inst $cell]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [string match *port_* [$net getName]]} {
      continue
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set branch [$inst getName]
    } else {
      set branch [clock_gate_branch [$inst findITerm A]]
    }
    lappend nets [list $net $branch [get_property $output arrival_max_rise] {*}[$inst getLocation]]
  }
  return $nets
}

# The instance that drives a net, or ""
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The tree net of the input's own branch, within reach of the driver, whose
# arrival comes nearest the input's arrival less the shift. Only a net that
# brings the group at least 10 ps nearer the mean, and not further past it
# than the window or half the shift, counts. Returns {net arrival distance input_arrival}.
proc earlier_net {tree_nets driver input shift window max_distance} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set input_net [$input getNet]
  set output_net [[lindex [lmap iterm [$driver getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet]
  set input_arrival [get_property [iterm_pin $input] arrival_max_rise]
  set target [expr {$input_arrival - $shift}]
  set branch [clock_gate_branch $input]
  lassign [$driver getLocation] x y
  set best {}
  foreach candidate $tree_nets {
    lassign $candidate candidate_net candidate_branch arrival net_x net_y
    if {$candidate_net eq $output_net || $candidate_net eq $input_net || $candidate_branch ne $branch
        || $arrival >= $input_arrival || $arrival - $target > $shift - 10.0
        || $arrival - $target < -max($window, 0.5 * $shift)} {
      continue
    }
    set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
    set cost [expr {abs($arrival - $target) + 0.2 * $distance}]
    if {$distance < $max_distance && (![llength $best] || $cost < $best_cost)} {
      set best [list $candidate_net $arrival $distance $input_arrival]
      set best_cost $cost
    }
  }
  return $best
}

# Balance at the first corner's late arrival, placement parasitics
proc balance_port_registers {clock skip window passes max_distance} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port_pins [port_register_clock_pins $clock $skip]
  set port_taps 0
  set port_delays 0
  estimate_parasitics -placement
  for {set pass 0} {$pass < $passes} {incr pass} {
    set arrivals [dict create]
    foreach pin $port_pins {
      dict set arrivals [get_full_name $pin] [get_property $pin arrival_max_rise]
    }
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "Pass %d: %d port registers, clock arrival at SS min %.1f, mean %.1f, max %.1f ps" $pass \
      [llength $values] [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
    # Late and early groups by clock net
    set late [dict create]
    set early [dict create]
    dict for {name arrival} $arrivals {
      set iterm [sta::sta_to_db_pin [get_pins $name]]
      set net [$iterm getNet]
      if {$arrival > $mean + $window} {
        dict lappend late $net $iterm
      } elseif {$arrival < $mean - $window} {
        dict lappend early $net $iterm
      }
    }
    dict for {net iterms} $early {
      set loads [lmap iterm $iterms {iterm_pin $iterm}]
      insert_buffer -net [get_nets [$net getName]] -load_pins $loads -buffer_cell BUFx2_ASAP7_75t_R \
        -buffer_name port_delay -net_name port_delay_net
      puts [format "  delay %d: %d registers on %s, earliest %.1f ps" $port_delays [llength $iterms] [$net getName] \
        [tcl::mathfunc::min {*}[lmap iterm $iterms {dict get $arrivals [get_full_name [iterm_pin $iterm]]}]]]
      incr port_delays
    }
    estimate_parasitics -placement
    set tree_nets [clock_tree_nets]
    dict for {net iterms} $late {
      # The buffer that drives the group's net moves to an earlier net of its
      # own branch, so the whole net comes earlier by the difference. Moving
      # the clock gate above a late group was tried and moved every register
      # behind the gate, the punctual ones too.
      set driver [net_driver $net]
      set group [lmap iterm $iterms {dict get $arrivals [get_full_name [iterm_pin $iterm]]}]
      set shift [expr {[tcl::mathop::+ {*}$group] / [llength $group] - $mean}]
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        puts [format "  kept: %d port registers on %s at %.1f ps mean, driven by %s" [llength $iterms] [$net getName] \
          [expr {$shift + $mean}] [expr {$driver eq "" ? "a port" : [[$driver getMaster] getName]}]]
        continue
      }
      set input [$driver findITerm A]
      set move [earlier_net $tree_nets $driver $input $shift $window $max_distance]
      if {![llength $move]} {
        puts [format "  kept: %d port registers on %s at %.1f ps mean, no earlier net within reach" [llength $iterms] \
          [$net getName] [expr {$shift + $mean}]]
        continue
      }
      lassign $move best best_arrival best_distance input_arrival
      $input disconnect
      $input connect $best
      puts [format "  move %d: %s driving %d port registers at %.1f ps mean, input from %.1f ps to %s at %.1f ps, %.1f um away" \
        $port_taps [$driver getName] [llength $iterms] [expr {$shift + $mean}] $input_arrival [$best getName] $best_arrival $best_distance]
      incr port_taps
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
  }
  set values [lmap pin $port_pins {get_property $pin arrival_max_rise}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "Port registers after %d moved buffers and %d delay buffers: min %.1f, mean %.1f, max %.1f ps at SS" \
    $port_taps $port_delays [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}
