# sau_top clk trunk ahead of the tree builder

set trunk_block [ord::get_db_block]
set trunk_dbu [$trunk_block getDbUnitsPerMicron]
set trunk_repeater [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
set trunk_root [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set trunk_delay [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set trunk_group_driver [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set trunk_segment 120.0
set trunk_nets {}
set trunk_chains {}

proc trunk_um {value} {
  return [expr {$value / double($::trunk_dbu)}]
}

# One buffer at (x, y) um, fed from a net, driving a new clock net
proc trunk_stage {input master name x y} {
  set inst [odb::dbInst_create $::trunk_block $master $name]
  $inst setLocation [expr {round($x * $::trunk_dbu)}] [expr {round($y * $::trunk_dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::trunk_block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Repeaters at equal steps along a path of corner points, none further apart
# than the trunk segment. Returns the net that reaches the last point.
proc trunk_run {input name points} {
  set legs {}
  set length 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set leg [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    lappend legs [list $from $to $leg]
    set length [expr {$length + $leg}]
  }
  set count [expr {max(0, int(ceil($length / $::trunk_segment)) - 1)}]
  set net $input
  lappend ::trunk_nets $net
  for {set i 1} {$i <= $count} {incr i} {
    set distance [expr {$length * $i / ($count + 1)}]
    foreach leg $legs {
      lassign $leg from to leg_length
      if {$distance <= $leg_length} {
        break
      }
      set distance [expr {$distance - $leg_length}]
    }
    set fraction [expr {$leg_length > 0 ? $distance / $leg_length : 0.0}]
    set x [expr {[lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0])}]
    set y [expr {[lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1])}]
    set net [trunk_stage $net $::trunk_repeater ${name}_repeater$i $x $y]
    lappend ::trunk_nets $net
  }
  return $net
}

# Balanced tree along a band: a node at the mean of its taps splits them in
# two halves, so every tap sees the same wire and the same number of stages.
# Returns the tap nets in the order of their x.
proc trunk_tree {input name from xs y} {
  set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set net [trunk_run $input $name [list $from [list [lindex $from 0] $y] [list $x $y]]]
  set net [trunk_stage $net $::trunk_repeater $name $x $y]
  lappend ::trunk_nets $net
  if {[llength $xs] == 1} {
    return [list $net]
  }
  set half [expr {[llength $xs] / 2}]
  set low [trunk_tree $net ${name}_0 [list $x $y] [lrange $xs 0 [expr {$half - 1}]] $y]
  set high [trunk_tree $net ${name}_1 [list $x $y] [lrange $xs $half end] $y]
  return [concat $low $high]
}

# Partitions, their clock pins and the bands
set clock_port [$trunk_block findBTerm clk]
set clock_net [$clock_port getNet]
set partitions {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend partitions [list [[[$iterm getInst] getBBox] xMin] $iterm]
  }
}
if {![llength $partitions]} {
  error "clock_trunk: no partition clock pin on net [$clock_net getName]"
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
set row_left [set row_bottom [set row_right [set row_top {}]]]
foreach iterm $partitions {
  set box [[$iterm getInst] getBBox]
  set row_left [expr {$row_left eq "" ? [$box xMin] : min($row_left, [$box xMin])}]
  set row_right [expr {$row_right eq "" ? [$box xMax] : max($row_right, [$box xMax])}]
  set row_bottom [expr {$row_bottom eq "" ? [$box yMin] : min($row_bottom, [$box yMin])}]
  set row_top [expr {$row_top eq "" ? [$box yMax] : max($row_top, [$box yMax])}]
}
set core [$trunk_block getCoreArea]
set west_x [trunk_um [expr {([$core xMin] + $row_left) / 2}]]
set south_y [trunk_um [expr {([$core yMin] + $row_bottom) / 2}]]
set north_y [trunk_um [expr {($row_top + [$core yMax]) / 2}]]
set row_middle [trunk_um [expr {($row_bottom + $row_top) / 2}]]
puts [format "Clock trunk: %d partitions, west column at x %.2f um, south band at y %.2f um, north band at y %.2f um" \
  [llength $partitions] $west_x $south_y $north_y]

# Pin drops
# Each partition pin gets a driver just outside the partition edge that holds
# it. The taps of the band nearer the pins stand straight above or below these
# drivers, so the drop runs up or down the channel beside the partition. The
# other band's taps stand at the partition centres.
set pin_points {}
foreach iterm $partitions {
  set box [[$iterm getInst] getBBox]
  set pin [$iterm getBBox]
  set pin_x [trunk_um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  set pin_y [trunk_um [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  set to_west [expr {$pin_x - [trunk_um [$box xMin]]}]
  set to_east [expr {[trunk_um [$box xMax]] - $pin_x}]
  set x [expr {$to_west <= $to_east ? $pin_x - 3.0 : $pin_x + 1.0}]
  lappend pin_points [list $x $pin_y]
}
set pin_ys [lmap point $pin_points {lindex $point 1}]
set pin_band [expr {[tcl::mathop::+ {*}$pin_ys] / [llength $pin_ys] > $row_middle ? "north" : "south"}]
set centres [lmap iterm $partitions {
  set box [[$iterm getInst] getBBox]
  trunk_um [expr {([$box xMin] + [$box xMax]) / 2}]
}]
set pin_taps [lmap point $pin_points {lindex $point 0}]
set north_taps [expr {$pin_band eq "north" ? $pin_taps : $centres}]
set south_taps [expr {$pin_band eq "south" ? $pin_taps : $centres}]

# Sinks by band, kind and nearest tap
# Clock gates and registers get chains of their own, since the gate and the
# tree behind it add delay that a free register does not see.
set groups [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  set x [trunk_um $x]
  set y [trunk_um $y]
  set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "gate" : "register"}]
  set band [expr {$y > $row_middle ? "north" : "south"}]
  if {$x < [trunk_um $row_left]} {
    dict lappend groups [list west [expr {$band eq "north"}] $kind] $iterm
    continue
  }
  set taps [expr {$band eq "north" ? $north_taps : $south_taps}]
  set nearest 0
  for {set i 1} {$i < [llength $taps]} {incr i} {
    if {abs([lindex $taps $i] - $x) < abs([lindex $taps $nearest] - $x)} {
      set nearest $i
    }
  }
  dict lappend groups [list $band $nearest $kind] $iterm
}

# Root and spine
# The root stands in the west column beside the clk port, and the spine runs
# up and down the column on M7 to each band's tree.
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}
set port_box [$clock_port getBBox]
set root_y [trunk_um [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
set root_net [trunk_stage $clock_net $trunk_root clock_root $west_x $root_y]
set south_leaves [trunk_tree $root_net clock_south [list $west_x $root_y] $south_taps $south_y]
set north_leaves [trunk_tree $root_net clock_north [list $west_x $root_y] $north_taps $north_y]

# Partition pins
set index 0
set pin_leaves [expr {$pin_band eq "north" ? $north_leaves : $south_leaves}]
set band_y [expr {$pin_band eq "north" ? $north_y : $south_y}]
foreach iterm $partitions point $pin_points leaf $pin_leaves {
  lassign $point x y
  set net [trunk_run $leaf clock_pin$index [list [list $x $band_y] [list $x $y]]]
  set net [trunk_stage $net $trunk_repeater clock_pin$index $x $y]
  $iterm connect $net
  lappend trunk_nets $net
  incr index
}

# Group chains
# Each group hangs on its tap through a chain of delay buffers at the group's
# centre, the last one strong enough to drive a small group alone. A gate
# group's clock gates stand up to a partition apart, so its last buffer is a
# trunk repeater. The first length is a guess, and trim_trunk_chains sets it
# once the leaf trees exist. The west column's registers split into a north
# and a south group, each fed from the root.
set chain_length 8
dict for {key iterms} $groups {
  lassign $key band index kind
  set xs [lmap iterm $iterms {trunk_um [lindex [[$iterm getInst] getLocation] 0]}]
  set ys [lmap iterm $iterms {trunk_um [lindex [[$iterm getInst] getLocation] 1]}]
  set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  switch $band {
    west {set tap $root_net}
    north {set tap [lindex $north_leaves $index]}
    south {set tap [lindex $south_leaves $index]}
  }
  set name clock_${band}${index}_$kind
  set net $tap
  set buffers {}
  for {set i 0} {$i < $chain_length} {incr i} {
    set master [expr {$i < $chain_length - 1 ? $trunk_delay : $kind eq "gate" ? $trunk_repeater : $trunk_group_driver}]
    set net [trunk_stage $net $master ${name}_delay$i $x $y]
    lappend buffers [$trunk_block findInst ${name}_delay$i]
  }
  foreach iterm $iterms {
    $iterm connect $net
  }
  dict set trunk_chains $name $buffers
  puts [format "  %-24s %4d sinks at x %.1f um" $name [llength $iterms] $x]
}
global_connect

# Trunk wire
# The trunk nets take a wide, double-spaced rule on M6 and M7. The kit's width
# table allows 0.032, 0.16 and 0.288 um there, and the deck forbids even
# multiples of the minimum width, so 0.16 um is the next width up.
create_ndr -name clock_trunk -width {M6:0.16 M7:0.16} -spacing {M6:0.064 M7:0.064}
foreach net [lsort -unique $trunk_nets] {
  if {$net ne $clock_net} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}
puts "Clock trunk: [llength [lsort -unique $trunk_nets]] trunk nets, [dict size $trunk_chains] group chains"

# Nets of the register groups and of every clock gate behind them, for the tree builder
proc trunk_leaf_nets {} {
  set nets {}
  dict for {name buffers} $::trunk_chains {
    set net [[[lindex $buffers end] findITerm Y] getNet]
    set gated 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] eq "INPUT" && [string match ICG* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm GCLK] getNet]
        set gated 1
      }
    }
    if {!$gated} {
      lappend nets $net
    }
  }
  return [lmap net $nets {$net getName}]
}

# Chain lengths against the partitions' register arrival
# The target is the mean of pin arrival plus the view's insertion at the first
# corner. Buffers are added or taken at the head of each chain, a delay step at
# a time, and the cells are legalized before the next pass measures again. The
# last pass only reports, so every chain ends measured. Each pass times the
# design afresh, because arrivals behind the clock gates read stale after the
# chains were edited in odb (a gated group read 100 ps off for one buffer).
proc trim_trunk_chains {insertion passes} {
  for {set pass 0} {$pass < $passes} {incr pass} {
    set last [expr {$pass == $passes - 1}]
    sta::delays_invalid
    estimate_parasitics -placement
    set pins [lmap iterm $::partitions {format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    set target [expr {[tcl::mathop::+ {*}[lmap pin $pins {trunk_arrival $pin}]] / [llength $pins] + $insertion}]
    set changed 0
    dict for {name buffers} $::trunk_chains {
      set head [lindex $buffers 0]
      set tail [lindex $buffers end]
      set sinks [trunk_sinks [[$tail findITerm Y] getNet]]
      if {![llength $sinks]} {
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}[lmap pin $sinks {trunk_arrival $pin}]] / [llength $sinks]}]
      set start [trunk_arrival "[$head getName]/A"]
      set end [trunk_arrival "[[lindex $buffers end-1] getName]/Y"]
      set step [expr {($end - $start) / ([llength $buffers] - 1)}]
      set change [expr {int(round(($target - $mean) / $step))}]
      set change [expr {$last ? 0 : max($change, 2 - [llength $buffers])}]
      puts [format "Pass %d: %-24s %2d buffers of %.1f ps, %4d sinks at %.1f ps against %.1f ps, %+d" \
        $pass $name [llength $buffers] $step [llength $sinks] $mean $target $change]
      set tap [[$head findITerm A] getNet]
      for {set i 0} {$i < $change} {incr i} {
        set head [lindex $buffers 0]
        lassign [$head getLocation] x y
        set stage [odb::dbInst_create $::trunk_block $::trunk_delay "${name}_trim[incr ::trunk_trim_count]"]
        $stage setLocation $x $y
        $stage setPlacementStatus PLACED
        set net [odb::dbNet_create $::trunk_block "[$stage getName]_net"]
        $net setSigType CLOCK
        [$head findITerm A] disconnect
        [$head findITerm A] connect $net
        [$stage findITerm A] connect $tap
        [$stage findITerm Y] connect $net
        set buffers [linsert $buffers 0 $stage]
      }
      for {set i 0} {$i < -$change} {incr i} {
        set buffers [lassign $buffers head]
        set output [[$head findITerm Y] getNet]
        [[lindex $buffers 0] findITerm A] disconnect
        [[lindex $buffers 0] findITerm A] connect $tap
        odb::dbInst_destroy $head
        odb::dbNet_destroy $output
      }
      dict set ::trunk_chains $name $buffers
      incr changed [expr {abs($change)}]
    }
    if {!$changed} {
      break
    }
    global_connect
    detailed_placement
  }
}
set trunk_trim_count 0
