# Nets that the flow's timer leaves without a transition, on one level's database

set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "sau_head"}]
set database [expr {[info exists ::env(UNTIMED_DB)] ? $::env(UNTIMED_DB) : "build/$level/6_final.odb"}]
if {![file isfile $database]} {
  puts "UNTIMED NETS FAIL: no database $database"
  exit 1
}

# Slow corner and the flow's own constraints
if {$level eq "sau_head"} {
  set corners {slow}
  source flow/asap7_corners.tcl
  read_db $database
  source flow/asap7_settings.tcl
  set sdc constraints/sau_head_flow.sdc
} elseif {$level eq "sau_top"} {
  set ::env(TOP_CORNERS) ss
  source flow/sau_top/corners.tcl
  read_liberty -corner ss build/sau_top/sau_head_ss.lib
  read_db $database
  source flow/sau_top/settings.tcl
  set sdc constraints/sau_top_func.sdc
  # The top's wires, for the loads on the partitions' outputs
  set spef [expr {[info exists ::env(UNTIMED_SPEF)] ? $::env(UNTIMED_SPEF) : "[file rootname $database].spef"}]
  if {![file isfile $spef]} {
    puts "UNTIMED NETS FAIL: no parasitics $spef for the top's wires"
    exit 1
  }
  read_spef $spef
  # A partition's output is timed inside the partition, driver and port, against
  # the load that the partition's constraints set on every output.
  set partition_sdc [expr {[info exists ::env(UNTIMED_PARTITION_SDC)] ? $::env(UNTIMED_PARTITION_SDC) : "constraints/sau_head_func.sdc"}]
  set channel [open $partition_sdc]
  set text [read $channel]
  close $channel
  if {![regexp -line {^\s*set_load\s+([0-9.]+)\s+\[all_outputs\]} $text -> partition_load_ff]} {
    puts "UNTIMED NETS FAIL: no set_load on all outputs in $partition_sdc"
    exit 1
  }
} else {
  puts "UNTIMED NETS FAIL: LEVEL must be sau_head or sau_top, not $level"
  exit 1
}
set ::clock_tree_built 1
read_sdc $sdc

# Mode pins
# Case analysis on a mode port stands for a tester setting, not for the
# netlist, so it is lifted here and the port's tree is timed like data.
foreach port [all_inputs] {
  set pin [sta::find_pin [get_full_name $port]]
  if {[sta::pin_case_logic_value $pin] ne "X"} {
    puts "Case analysis lifted on [get_full_name $port]"
    unset_case_analysis $port
  }
}

# A net is listed when its driver is constant in the netlist or has no slew.
# Loads count every input pin and output port on the net, and the capacitance
# is that of the input pins.
# 2 fF is about two standard-cell inputs.
set limit_ff 2.0
set pin_caps {}
set listed {}
set failing 0
set block [ord::get_db_block]
foreach net [get_nets *] {
  set db_net [$block findNet [get_full_name $net]]
  if {$db_net ne "NULL" && [$db_net getSigType] in {POWER GROUND}} {
    continue
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set load_count [llength $loads]
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      lappend drivers [sta::find_pin [get_full_name $port]]
    } else {
      incr load_count
    }
  }
  if {!$load_count} {
    continue
  }

  set cause ""
  set source port
  if {![llength $drivers]} {
    set cause "no driver"
  } else {
    set driver [lindex $drivers 0]
    if {![get_property $driver is_port]} {
      set source [get_property [get_cells -of_objects $driver] ref_name]
    }
    set value [sta::pin_sim_logic_value $driver]
    set slew [get_property $driver slew_max]
    if {$value ne "X"} {
      set cause "constant $value"
    } elseif {![string is double -strict $slew] || $slew <= 0.0} {
      set cause "no slew ($slew)"
    }
  }
  if {$cause eq ""} {
    continue
  }

  set capacitance 0.0
  foreach load $loads {
    set key "[get_property [get_cells -of_objects $load] ref_name]/[get_property $load lib_pin_name]"
    if {![dict exists $pin_caps $key]} {
      dict set pin_caps $key [get_property [lindex [get_lib_pins */$key] 0] capacitance]
    }
    set capacitance [expr {$capacitance + [dict get $pin_caps $key]}]
  }
  # A tie cell has no timing arc in any timer and never switches.
  set tie [string match TIE* $source]
  set fails [expr {!$tie && ($load_count > 1 || $capacitance > $limit_ff)}]
  # A partition's output: its driver's transition was checked in the
  # partition's own run with the partition's output load. That stands for the
  # top's net when the net's whole load here, pins and extracted wire, is no
  # more than that load.
  set note ""
  if {$fails && $level eq "sau_top" && $source eq "sau_head"} {
    set total_ff [expr {1e15 * [[sta::find_net [get_full_name $net]] capacitance [sta::cmd_scene] max]}]
    if {$total_ff <= $partition_load_ff} {
      set fails 0
    }
    set note [format " (pins and wire %.2f fF, partition output load %.2f fF)" $total_ff $partition_load_ff]
  }
  incr failing $fails
  lappend listed [format "%-6s %-44s %-22s %5d %8.2f  %s%s" [expr {$fails ? "FAIL" : "ok"}] \
    [get_full_name $net] $source $load_count $capacitance $cause $note]
}

# Report
puts "Nets without a transition on $database ($sdc, slow corner)"
puts [format "%-6s %-44s %-22s %5s %8s  %s" result net driver loads "load fF" cause]
foreach line $listed {
  puts $line
}
if {$failing} {
  puts "UNTIMED NETS FAIL: $failing of [llength $listed] nets, not from a tie cell nor a partition output within its load, drive more than one load or over $limit_ff fF"
  exit 1
}
puts "UNTIMED NETS PASS: [llength $listed] nets, each from a tie cell, with one load of at most $limit_ff fF, or a partition output loaded within the partition's output load"
