# Partition clock balance: pin arrival plus the view's insertion delay against the top's mean register arrival

source /opt/signoff/sdc.tcl

proc view_insertion {lib_file} {
  set channel [open $lib_file]
  set text [read $channel]
  close $channel
  set insertion {}
  foreach side {min max} {
    set pattern "timing_type : ${side}_clock_tree_path;"
    append pattern {\s*cell_rise\(scalar\) \{\s*values\("([-0-9.e]+)"\)}
    if {![regexp $pattern $text -> value]} {
      error "$lib_file has no ${side}_clock_tree_path on its clock pin"
    }
    dict set insertion $side $value
  }
  return $insertion
}

# Clock pins of the hardened blocks
proc partition_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set iterm [$inst findITerm clk]
      if {$iterm ne "NULL"} {
        lappend pins [get_pins [$inst getName]/clk]
      }
    }
  }
  if {![llength $pins]} {
    error "partition_clock_pins: no hardened block with a clk pin"
  }
  return $pins
}

proc report_partition_clocks {views} {
  lassign [::clock_arrival::measure clk] name pins means
  if {![dict size $means]} {
    puts "Clock clk is not propagated"
    return
  }
  set worst 0.0
  puts "Partition  corner   pin ps  insertion ps   total ps  top mean ps  offset ps"
  dict for {corner lib_file} $views {
    set insertion [view_insertion $lib_file]
    set inside [expr {([dict get $insertion min] + [dict get $insertion max]) / 2.0}]
    set top_mean [expr {[dict get $means $corner] * 1e12}]
    foreach pin [partition_clock_pins] {
      set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      set at_pin [expr {[dict get $arrival clk $corner] * 1e12}]
      set total [expr {$at_pin + $inside}]
      set offset [expr {$total - $top_mean}]
      set worst [expr {max($worst, abs($offset))}]
      puts [format "%-10s %-6s %8.1f %13.1f %10.1f %12.1f %10.1f" [get_full_name [get_cells -of_objects $pin]] $corner $at_pin \
        $inside $total $top_mean $offset]
    }
  }
  puts [format "Largest partition clock offset %.1f ps" $worst]
}

# Clock nets whose global-route guides reach above the top's routing layer.
# Any such net stops the stage.
proc check_clock_layers {top_layer} {
  set block [ord::get_db_block]
  set limit [[[$block getTech] findLayer $top_layer] getRoutingLevel]
  set clock_nets 0
  set guided 0
  set above {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    incr clock_nets
    set levels [lmap guide [$net getGuides] {[$guide getLayer] getRoutingLevel}]
    if {[llength $levels]} {
      incr guided
    }
    if {[llength $levels] && [tcl::mathfunc::max {*}$levels] > $limit} {
      lappend above [$net getName]
    }
  }
  if {!$guided} {
    error "check_clock_layers: none of $clock_nets clock nets has a global-route guide"
  }
  puts "Clock nets: $clock_nets, $guided with guides, [llength $above] above $top_layer"
  if {[llength $above]} {
    error "check_clock_layers: [llength $above] clock nets above $top_layer, first [lrange $above 0 4]"
  }
}

# Nets on the paths from input ports to the top's clock-gate enables. Paths
# that start at registers have most of a cycle to spare and stay free.
proc gate_enable_nets {} {
  set enables {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend enables [get_pins "[$inst getName]/ENA"]
    }
  }
  if {![llength $enables]} {
    error "gate_enable_nets: no clock gate in the top"
  }
  set fanin {}
  set ports {}
  foreach pin [get_fanin -to $enables -flat -trace_arcs timing] {
    set name [get_full_name $pin]
    dict set fanin $name 1
    set port [get_ports -quiet $name]
    if {$port ne "" && [get_property $port direction] eq "input"} {
      lappend ports $port
    }
  }
  if {![llength $ports]} {
    error "gate_enable_nets: no input port reaches a clock-gate enable"
  }
  set nets {}
  foreach pin [get_fanout -from $ports -flat -trace_arcs timing] {
    if {![dict exists $fanin [get_full_name $pin]]} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
      set net [get_nets -quiet [get_full_name $pin]]
    }
    if {$net ni {"" NULL}} {
      lappend nets [get_full_name $net]
    }
  }
  return [get_nets [lsort -unique $nets]]
}

# Nets from each input port up to its first fork. A hold buffer there delays
# every branch, the far partitions' setup-critical ones too, so hold repair
# leaves them alone and delays only the branches that need it.
proc port_trunk_nets {} {
  set nets {}
  foreach port [[ord::get_db_block] getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set trunk {}
    while {1} {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] != 1} {
        break
      }
      lappend trunk [$net getName]
      set inst [[lindex $loads 0] getInst]
      set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
      set clocked [lmap iterm [$inst getITerms] {
        expr {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" ? $iterm : [continue]}
      }]
      if {[[$inst getMaster] isBlock] || [llength $clocked] || [llength $outputs] != 1
          || [[lindex $outputs 0] getNet] eq "NULL" || [[[lindex $outputs 0] getNet] getSigType] ne "SIGNAL"} {
        set trunk {}
        break
      }
      set net [[lindex $outputs 0] getNet]
    }
    if {[llength $loads] > 1} {
      lappend nets {*}$trunk
    }
  }
  return [get_nets -quiet [lsort -unique $nets]]
}

# Nets whose driver has less setup slack than a delay cell would take. Hold
# repair judges a net with several branches by its best one, so it can put a
# delay cell on a net that also feeds a setup-critical branch.
proc setup_critical_nets {limit} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pin ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        break
      }
    }
    if {$pin eq ""} {
      foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
          set pin [get_ports -quiet [$port getName]]
        }
      }
    }
    if {$pin ne "" && [get_property $pin slack_max] < $limit} {
      lappend nets [$net getName]
    }
  }
  return [get_nets -quiet $nets]
}

# Clock pins of the registers behind a net, through buffers and clock gates
proc trunk_sinks {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {$current eq "NULL"} {
      continue
    }
    foreach iterm [$current getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match ICG* [$master getName]]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {![$master isBlock]} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

proc trunk_arrival {pin} {
  return [expr {[get_property [get_pins $pin] arrival_max_rise] * 1.0}]
}

# Flop clock pins of a clock as the sign-off counts them, clock gates and
# hardened blocks left out
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    set master [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster]
    if {![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# Port registers against the mean clock arrival of every register of clk, at
# the first corner. The sign-off holds each within 5% of the period.
proc report_port_window {label} {
  set window [expr {0.05 * [get_property [get_clocks clk] period]}]
  set registers [register_clock_pins clk]
  set ports [port_register_clock_pins clk {clk hclk scan_en test_mode scan_in*}]
  set mean [expr {[tcl::mathop::+ {*}[lmap pin $registers {get_property $pin arrival_max_rise}]] / [llength $registers]}]
  set offsets [lsort -real -index 0 [lmap pin $ports {list [expr {[get_property $pin arrival_max_rise] - $mean}] [get_full_name $pin]}]]
  set over [llength [lmap entry $offsets {expr {abs([lindex $entry 0]) > $window ? 1 : [continue]}}]]
  set low [lindex $offsets 0]
  set high [lindex $offsets end]
  puts [format "Port window %s: %d registers, mean %.1f ps; %d port registers %+.1f to %+.1f ps from it, %d over %.1f ps" \
    $label [llength $registers] $mean [llength $ports] [lindex $low 0] [lindex $high 0] $over $window]
  puts [format "  earliest %s, latest %s" [lindex $low 1] [lindex $high 1]]
  return [expr {max(abs([lindex $low 0]), abs([lindex $high 0]))}]
}

# Group chains of the trunk, read back from the database by their names, each
# a list of buffers from its head to its last delay buffer
proc trunk_chain_buffers {} {
  set tails [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(clock_(?:north|south|west)[0-9]+_(?:register|gate))_delay([0-9]+)$} [$inst getName] -> name index]} {
      if {![dict exists $tails $name] || [lindex [dict get $tails $name] 0] < $index} {
        dict set tails $name [list $index $inst]
      }
    }
  }
  if {![dict size $tails]} {
    error "trunk_chain_buffers: no group chain of the clock trunk in the database"
  }
  set chains [dict create]
  dict for {name entry} $tails {
    set buffers [list [lindex $entry 1]]
    while {1} {
      set driver [net_driver [[[lindex $buffers 0] findITerm A] getNet]]
      if {$driver eq "" || ![string match ${name}_* [$driver getName]]} {
        break
      }
      set buffers [linsert $buffers 0 $driver]
    }
    dict set chains $name $buffers
  }
  return $chains
}

# Leaf clock slew on the routed layout
# The tree builder sizes leaf drivers on its own wire estimate, and on t11's
# extracted wires 60 clock pins of the north band read over 65 ps at SS, which
# gave 60.5 ps at TT. Drivers of such pins are sized up one step at a time.
proc repair_clock_leaf_slew {corner limit rounds} {
  set order {BUFx8 BUFx10 BUFx12f BUFx16f BUFx24}
  set resized {}
  for {set round 0} {$round < $rounds} {incr round} {
    set drivers [dict create]
    foreach pin [register_clock_pins clk] {
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $limit} {
        set driver [net_driver [[sta::sta_to_db_pin $pin] getNet]]
        if {$driver ne ""} {
          dict set drivers [$driver getName] $driver
        }
      }
    }
    set changed 0
    dict for {name driver} $drivers {
      if {![regexp {^(BUFx[0-9]+f?)_(ASAP7_75t_.*)$} [[$driver getMaster] getName] -> size suffix]} {
        continue
      }
      set index [lsearch $order $size]
      if {$index < 0 || $index == [llength $order] - 1} {
        continue
      }
      replace_cell $name [lindex $order [expr {$index + 1}]]_$suffix
      if {$name ni $resized} {
        lappend resized $name
      }
      incr changed
    }
    puts "Clock leaf slew round $round: [dict size $drivers] drivers of pins over $limit ps, $changed sized up"
    if {!$changed} {
      break
    }
    sta::delays_invalid
  }
  return $resized
}

# Chain lengths on the routed layout
# The tree stage trims each chain on placement estimates, which misjudge the
# trunk by group. The north band's M6 trunk runs among the score and fill
# buses, and on t11's extracted wires its groups reached their registers 30 to
# 100 ps after the partitions' registers, while the output stages' gated groups
# matched them. The mean of all registers, two thirds of them in the output
# stages, then sat up to 93 ps ahead of the north band's port registers. Here
# each chain is set against the partitions' register arrival again, on the
# extracted wires: a late chain has buffers swapped to LVT from its head, an
# early one gets BUFx4 buffers at its head. Every register group then lands on
# that arrival, and so does their mean, which the sign-off's port window counts
# from. New buffers stand on the head's spot until the stage legalizes them,
# and their nets get guides from the stage's incremental global route.
proc retrim_trunk_chains {insertion passes} {
  set block [ord::get_db_block]
  set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set chains [trunk_chain_buffers]
  set pins [lmap pin [partition_clock_pins] {get_full_name $pin}]
  set added 0
  set swapped 0
  for {set pass 0} {$pass < $passes} {incr pass} {
    set last [expr {$pass == $passes - 1}]
    sta::delays_invalid
    set target [expr {[tcl::mathop::+ {*}[lmap pin $pins {trunk_arrival $pin}]] / [llength $pins] + $insertion}]
    set changed 0
    dict for {name buffers} $chains {
      set sinks [trunk_sinks [[[lindex $buffers end] findITerm Y] getNet]]
      if {![llength $sinks]} {
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}[lmap pin $sinks {trunk_arrival $pin}]] / [llength $sinks]}]
      set start [trunk_arrival "[[lindex $buffers 0] getName]/A"]
      set end [trunk_arrival "[[lindex $buffers end-1] getName]/Y"]
      set step [expr {($end - $start) / ([llength $buffers] - 1)}]
      set late [expr {$mean - $target}]
      set action ""
      if {!$last && $late < -$step / 2.0} {
        set count [expr {int(round(-$late / $step))}]
        set tap [[[lindex $buffers 0] findITerm A] getNet]
        for {set i 0} {$i < $count} {incr i} {
          set head [lindex $buffers 0]
          set stage [odb::dbInst_create $block $delay_master "${name}_retrim[incr ::retrim_count]"]
          $stage setLocation {*}[$head getLocation]
          $stage setPlacementStatus PLACED
          set net [odb::dbNet_create $block "[$stage getName]_net"]
          $net setSigType CLOCK
          [$head findITerm A] disconnect
          [$head findITerm A] connect $net
          [$stage findITerm A] connect $tap
          [$stage findITerm Y] connect $net
          set buffers [linsert $buffers 0 $stage]
        }
        incr added $count
        set action "+$count BUFx4"
      } elseif {!$last && $late > 4.0} {
        # An RVT BUFx4 in the chain gains about a quarter of its delay in LVT,
        # so one is swapped for every 8 ps that the group is late.
        set count [expr {max(1, int(round($late / 8.0)))}]
        set done 0
        foreach buffer [lrange $buffers 0 end-1] {
          if {$done == $count} {
            break
          }
          set master [[$buffer getMaster] getName]
          if {[string match *_ASAP7_75t_R $master]} {
            replace_cell [$buffer getName] [string range $master 0 end-1]L
            incr done
          }
        }
        incr swapped $done
        set action "$done to LVT"
      }
      if {$action ne ""} {
        incr changed
      }
      dict set chains $name $buffers
      puts [format "Routed trim %d: %-24s %2d buffers of %.1f ps, %4d sinks at %.1f ps against %.1f ps %s" \
        $pass $name [llength $buffers] $step [llength $sinks] $mean $target $action]
    }
    if {!$changed} {
      break
    }
  }
  puts "Routed trim: $added buffers added, $swapped swapped to LVT"
}
set retrim_count 0
