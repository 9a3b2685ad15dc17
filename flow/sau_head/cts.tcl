# sau_head clock tree, macro clock offset, and repair with propagated clocks

source flow/asap7_corners.tcl
read_db build/sau_head/4_scan_enable.odb
source flow/asap7_settings.tcl
read_sdc constraints/sau_head_flow.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock wires
# The platform estimates clock wires at 51 ohm/um, while the tree's trunks run
# on M5 at 19.
set_wire_rc -clock -layer M5

# Macro clock pins
# The tree builder would put the banks and the row-state macro on a tree of
# their own, balanced apart from the flops. Their clock pins are taken off the
# net here and hung on the register tree after it is built.
# The flops that launch into each macro are found first, while it is still clocked.
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set data_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==input && name!=clk"]
  set launch {}
  foreach path [find_timing_paths -to $data_pins -path_delay min -group_path_count 100000 -endpoint_path_count 8] {
    set start [get_property $path startpoint]
    if {![get_property $start is_port]} {
      dict set launch [get_full_name [get_pins -of_objects [get_cells -of_objects $start] -filter is_clock]] 1
    }
  }
  set pin [$inst findITerm clk]
  lappend macros [list $inst [$pin getNet] [dict keys $launch]]
  $pin disconnect
}

# Tree
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R} \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 20 \
  -repair_clock_nets

# Long branches
# The snapshot registers spread over 140 um of the channels, and one branch net
# of that tree spanned all of it with 190 ps of wire delay. Clock wires over
# 40 um get repeaters.
repair_clock_nets -max_wire_length 40
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Branch of a clock pin: the clock gate it sits behind, or "free"
proc clock_branch {iterm} {
  while {1} {
    set driver ""
    foreach pin [[$iterm getNet] getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return free
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set iterm [$driver findITerm A]
  }
}

# Mean register clock arrival at SS by branch
proc branch_means {} {
  set sums [dict create]
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
      continue
    }
    dict lappend sums [clock_branch [sta::sta_to_db_pin $pin]] [get_property $pin arrival_max_rise]
  }
  return [dict map {branch values} $sums {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
}

# Gated branches
# The tree builder feeds each clock gate early for the depth of its own subtree,
# and the large gated branches (snapshot, top-k array) came out up to 75 ps ahead
# of the free registers. A chain of BUFx4 ahead of each such gate's clock pin
# brings it back to within one buffer of the free registers' mean.
set stage_delay 35.0
set means [branch_means]
set free_mean [dict get $means free]
dict for {branch mean} $means {
  set stages [expr {int(round(($free_mean - $mean) / $stage_delay))}]
  if {$branch eq "free" || $stages < 1} {
    continue
  }
  set gate [get_cells $branch]
  set clock_pin [get_pins -of_objects $gate -filter "name==CLK"]
  set location [[sta::sta_to_db_inst $gate] getLocation]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set net [get_nets -of_objects $clock_pin]
    insert_buffer -net $net -load_pins $clock_pin -buffer_cell BUFx4_ASAP7_75t_R \
      -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
      -buffer_name clock_balance_buffer -net_name clock_balance
  }
  puts [format "%s: %.1f ps against %.1f free, %d buffers added" $branch $mean $free_mean $stages]
}
detailed_placement
estimate_parasitics -placement
dict for {branch mean} [branch_means] {
  puts [format "Branch %-50s mean clock arrival %.1f ps at SS" $branch $mean]
}

# Macro clock taps
# Each macro is clocked about 60 ps ahead of the flops that drive it, so that
# its 50 ps input hold is met by the tree rather than by delay cells. Its own
# BUFx8 beside the clock pin takes the 25 fF pin off the tree, and feeds from
# the free clock net whose arrival at SS, with that buffer, comes nearest the
# target. The tap's own delay is learned: each pass takes the offset between
# the chosen net and the macro pin from the pass before.
set lead 60.0
set tree_nets {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ BUF*"] {
  set output [get_pins -of_objects $cell -filter direction==output]
  set net [[sta::sta_to_db_pin $output] getNet]
  set inst [sta::sta_to_db_inst $cell]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [clock_branch [$inst findITerm A]] eq "free"
      && ![string match *leaf* [$net getName]] && ![string match *balance* [$net getName]]} {
    lappend tree_nets [list $net [get_property $output arrival_max_rise] {*}[$inst getLocation]]
  }
}
set taps {}
foreach entry $macros {
  set inst [lindex $entry 0]
  set clock_pin [$inst findITerm clk]
  set tap [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_R] "[$inst getName]_clock_tap"]
  lassign [lrange [$clock_pin getAvgXY] 1 2] x y
  $tap setLocation [expr {$x - 2 * $dbu}] $y
  $tap setPlacementStatus PLACED
  set tap_net [odb::dbNet_create $block "[$inst getName]_clock"]
  $tap_net setSigType CLOCK
  [$tap findITerm Y] connect $tap_net
  $clock_pin connect $tap_net
  set launch [lmap name [lindex $entry 2] {get_property [get_pins $name] arrival_max_rise}]
  set flop_latency [expr {[tcl::mathop::+ {*}$launch] / [llength $launch]}]
  lappend taps [list $inst $tap $x $y $flop_latency 30.0 [llength $launch]]
}
for {set pass 0} {$pass < 3} {incr pass} {
  set next {}
  foreach entry $taps {
    lassign $entry inst tap x y flop_latency offset launch_count
    set target [expr {$flop_latency - $lead - $offset}]
    set best ""
    set best_arrival 0.0
    foreach candidate $tree_nets {
      lassign $candidate net arrival net_x net_y
      set distance [expr {(abs($net_x - $x) + abs($net_y - $y)) / double($dbu)}]
      set cost [expr {abs($arrival - $target) + 0.2 * $distance}]
      if {$distance < 100 && ($best eq "" || $cost < $best_cost)} {
        set best $net
        set best_cost $cost
        set best_arrival $arrival
      }
    }
    set input [$tap findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect $best
    lappend next [list $inst $tap $x $y $flop_latency $best_arrival $launch_count $best]
  }
  set taps $next
  global_connect
  detailed_placement
  estimate_parasitics -placement
  set next {}
  foreach entry $taps {
    lassign $entry inst tap x y flop_latency net_arrival launch_count net
    set arrival [get_property [get_pins "[$inst getName]/clk"] arrival_max_rise]
    puts [format "Pass %d: %s clocked at %.1f ps, %.1f ps ahead of its %d launching flops, tap on %s" \
      $pass [$inst getName] $arrival [expr {$flop_latency - $arrival}] $launch_count [$net getName]]
    lappend next [list $inst $tap $x $y $flop_latency [expr {$arrival - $net_arrival}] $launch_count]
  }
  set taps $next
}

# Port registers
# The sign-off holds every port register within 55.6 ps of the mean clock
# arrival of all registers. The tree above leaves the output registers near
# that mean and the north band's input registers up to 70 ps late, behind
# chains of weak long-wire repeaters (run h9). Those chains are strengthened
# and shortened, and the stragglers are moved to nearby nets or delayed, aiming
# at 15 ps. Note that global route reads the south-west branch, whose
# repeater is bypassed over 57 um, more than 30 ps later than this estimate.
source flow/port_balance.tcl
source flow/port_tree.tcl
set register_pins [register_clock_pins]
set port_pins [port_register_clock_pins clk {clk scan_en test_mode scan_in*}]
report_port_offsets $register_pins $port_pins 30.0 "after the tree"
strengthen_port_branches $register_pins $port_pins 30.0 15.0 45.0
bypass_port_repeaters $register_pins $port_pins 30.0 15.0 45.0
strengthen_port_branches $register_pins $port_pins 30.0 15.0 45.0
detailed_placement
estimate_parasitics -placement
move_port_registers $register_pins $port_pins 15.0 20.0 20 45.0
delay_early_port_registers $register_pins $port_pins 30.0 15.0
detailed_placement
estimate_parasitics -placement
report_port_offsets $register_pins $port_pins 30.0 "after the branch work"

# Register clock arrivals at SS
set arrivals [lmap pin [all_registers -clock_pins -edge_triggered] {get_property $pin arrival_max_rise}]
set arrivals [lsort -real $arrivals]
set count [llength $arrivals]
puts [format "Register clock arrival at SS: %d pins, min %.1f, 5%% %.1f, mean %.1f, 95%% %.1f, max %.1f ps" $count \
  [lindex $arrivals 0] [lindex $arrivals [expr {$count / 20}]] [expr {[tcl::mathop::+ {*}$arrivals] / $count}] \
  [lindex $arrivals [expr {$count * 19 / 20}]] [lindex $arrivals end]]
report_worst_slack -max
report_worst_slack -min

name_port_nets
write_db build/sau_head/4_cts_tree.odb
