# Trim the tree builder's delay chains to the partitions' register arrival

proc chain_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_delay_buffer {inst} {
  return [expr {$inst ne "NULL" && [regexp {^(delaybuf_|delaytrim_)} [$inst getName]]}]
}

proc pin_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  return [expr {[get_property [get_pins $name] arrival_max_rise] * 1.0}]
}

# Registers and partition clock pins behind a net, through buffers and clock gates
proc chain_sinks {net} {
  set registers {}
  set partitions {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {$current eq "NULL"} {
      continue
    }
    foreach iterm [chain_loads $current] {
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {$name eq "sau_head"} {
        lappend partitions $iterm
      } elseif {[string match ICG* $name]} {
        lappend nets [[[$iterm getInst] findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|INV|HB)} $name]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      } elseif {[$master isSequential]} {
        lappend registers $iterm
      }
    }
  }
  return [list $registers $partitions]
}

set ::delay_trim_count 0

proc trim_delay_chains {corner lib_file} {
  set block [ord::get_db_block]
  set insertion [view_insertion $lib_file]
  set inside [expr {([dict get $insertion min] + [dict get $insertion max]) / 2.0}]

  # Target: the partitions' registers
  set total 0.0
  for {set h 0} {$h < 8} {incr h} {
    set total [expr {$total + [get_property [get_pins u_head$h/clk] arrival_max_rise] + $inside}]
  }
  set target [expr {$total / 8.0}]

  # Chains, heads first in order of arrival
  set heads {}
  foreach inst [$block getInsts] {
    if {![is_delay_buffer $inst]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    set driver [chain_driver $input]
    if {![is_delay_buffer $driver] || [llength [chain_loads $input]] > 1} {
      lappend heads [list [pin_arrival [$inst findITerm A]] $inst]
    }
  }
  set removed 0
  foreach head [lsort -real -index 0 $heads] {
    set chain {}
    set inst [lindex $head 1]
    while {1} {
      lappend chain $inst
      set output [[$inst findITerm Y] getNet]
      set loads [chain_loads $output]
      if {[llength $loads] != 1 || ![is_delay_buffer [[lindex $loads 0] getInst]]} {
        break
      }
      set inst [[lindex $loads 0] getInst]
    }

    # Excess of the chain's sinks over the target, in whole buffers
    lassign [chain_sinks [[[lindex $chain end] findITerm Y] getNet]] registers partitions
    set sum 0.0
    foreach iterm $registers {
      set sum [expr {$sum + [pin_arrival $iterm]}]
    }
    foreach iterm $partitions {
      set sum [expr {$sum + [pin_arrival $iterm] + $inside}]
    }
    set count [expr {[llength $registers] + [llength $partitions]}]
    if {!$count} {
      continue
    }
    set excess [expr {$sum / $count - $target}]
    set start [pin_arrival [[lindex $chain 0] findITerm A]]
    set end [pin_arrival [[lindex $chain end] findITerm Y]]
    set step [expr {($end - $start) / [llength $chain]}]
    set cut [expr {min([llength $chain], int(floor($excess / $step + 0.5)))}]
    puts [format "Chain at %s: %d buffers, %.1f ps each, %d sinks %.1f ps past the target, %+d buffers" \
      [[lindex $chain 0] getName] [llength $chain] $step $count $excess [expr {-$cut}]]

    # A chain that falls short gets buffers of its own kind at its end
    if {$cut < 0} {
      set last [lindex $chain end]
      set master [[$last getMaster] getName]
      lassign [$last getLocation] x y
      set dbu [$block getDbUnitsPerMicron]
      for {set added 0} {$added < -$cut} {incr added} {
        set output [[[lindex $chain end] findITerm Y] getNet]
        incr ::delay_trim_count
        insert_buffer -buffer_cell $master -net [$output getName] -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name delaytrim_$::delay_trim_count -net_name delaytrimnet_$::delay_trim_count
        lappend chain [[lindex [chain_loads $output] 0] getInst]
      }
      incr removed $cut
      estimate_parasitics -placement
      continue
    }
    if {$cut == 0} {
      continue
    }

    # Buffers with the shortest output wires go first, since they add only delay
    set ranked {}
    foreach inst $chain {
      set output [[$inst findITerm Y] getNet]
      set load [lindex [chain_loads $output] 0]
      set here [$inst getLocation]
      set there [[$load getInst] getLocation]
      lappend ranked [list [expr {abs([lindex $here 0] - [lindex $there 0]) + abs([lindex $here 1] - [lindex $there 1])}] $inst]
    }
    foreach entry [lrange [lsort -integer -index 0 $ranked] 0 [expr {$cut - 1}]] {
      set inst [lindex $entry 1]
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      foreach iterm [chain_loads $output] {
        $iterm disconnect
        $iterm connect $input
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
    }
    estimate_parasitics -placement
  }
  puts [format "Delay chains: %d buffers removed in all, target %.1f ps at %s" $removed $target $corner]
}

# Each chain's buffers move beside the chain's load
proc gather_delay_chains {} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![is_delay_buffer $inst]} {
      continue
    }
    set last $inst
    while {1} {
      set loads [chain_loads [[$last findITerm Y] getNet]]
      if {[llength $loads] != 1 || ![is_delay_buffer [[lindex $loads 0] getInst]]} {
        break
      }
      set last [[lindex $loads 0] getInst]
    }
    set load [lindex [chain_loads [[$last findITerm Y] getNet]] 0]
    lassign [[$load getInst] getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts "Delay chains: $moved buffers gathered beside their loads"
}
