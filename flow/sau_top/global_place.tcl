# sau_top global placement and scan stitching

source flow/asap7_views.tcl
read_liberty build/sau_top/sau_head_ss.lib
read_db build/sau_top/2_scan.odb
source flow/sau_top/settings.tcl
read_sdc $::env(TOP_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sequencer and reset registers
# score_ready and fill_ready leave at the centre of the north edge, and the
# fill and score acceptance feeds the sequencer's counters, which decide the
# next ready within the cycle. The sequencer's registers therefore stand in a
# small grid beside those pins. The first reset register gates both readies and
# out_valid on the south edge below every partition, and it stands in the
# middle of the south band, which halves its longest wire to either edge. All
# are held there while the placer pulls their logic after them, and legalized
# later.
set die_center [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set die_top [[$block getDieArea] yMax]
set held {}
foreach inst [$block getInsts] {
  if {[string match u_seq_ctl/* [$inst getName]] && [string match *DF* [[$inst getMaster] getName]]} {
    set slot [llength $held]
    set x [expr {$die_center + round((($slot % 12) - 6) * 2.0 * $dbu)}]
    set y [expr {$die_top - round((3.0 + ($slot / 12) * 1.62) * $dbu)}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
puts "Sequencer registers held at the north edge: [llength $held]"
set reset_register [$block findInst {core_rst_n$_DFF_P_}]
if {$reset_register eq "NULL" || [llength $held] == 0} {
  error "Sequencer or reset registers not found"
}
$reset_register setLocation $die_center [expr {round(4.0 * $dbu)}]
$reset_register setPlacementStatus FIRM
lappend held $reset_register

# Placement
global_placement -density 0.55 -timing_driven
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Clock domains
# Each scan flop is traced through clock gates to its clock port.
proc clock_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
}

# Stitching order
# Flops are visited in columns 3 um wide, alternating up and down, along one
# loop: east through the south band, back west through the north band and down
# the west column. Each chain is a run of that loop, and every stage inverts.
set head_left [[odb::dbDoubleProperty_find $block head_left] getValue]
set head_bottom [[odb::dbDoubleProperty_find $block head_bottom] getValue]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]
set column 3.0
array set flops {clk {} hclk {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  if {$x < $head_left} {
    set leg 2
    set along [expr {$die_height - $y}]
  } elseif {$y < $head_bottom} {
    set leg 0
    set along $x
  } else {
    set leg 1
    set along [expr {$die_width - $x}]
  }
  set strip [expr {int($along / $column)}]
  set across [expr {$leg == 2 ? $x : $y}]
  if {$strip % 2} {
    set across [expr {-$across}]
  }
  lappend flops([clock_port [[$inst findITerm CLK] getNet]]) [list $leg $strip $across $inst]
}
foreach domain [array names flops] {
  if {$domain ni {clk hclk}} {
    error "[llength $flops($domain)] scan flops are clocked from '$domain'"
  }
  set flops($domain) [lsort -integer -index 0 [lsort -integer -index 1 [lsort -real -index 2 $flops($domain)]]]
}

# Chains
# Bits 32 to 34 are the clk chains and bit 35 the hclk chain. The RTL ties
# their outputs low until now.
proc stitch {block bit members} {
  set scan_in [$block findBTerm "scan_in\[$bit\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$bit\]"]
    $scan_in connect $net
  }
  foreach member $members {
    set inst [lindex $member 3]
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  set scan_out [$block findBTerm "scan_out\[$bit\]"]
  set tie [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {[$tie getBTermCount] == 0 && [llength [$tie getITerms]] == 1} {
    odb::dbInst_destroy [[lindex [$tie getITerms] 0] getInst]
    odb::dbNet_destroy $tie
  }
  puts "Chain $bit: [llength $members] flops"
}

set count [llength $flops(clk)]
for {set chain 0} {$chain < 3} {incr chain} {
  set first [expr {$chain * $count / 3}]
  set last [expr {($chain + 1) * $count / 3 - 1}]
  stitch $block [expr {32 + $chain}] [lrange $flops(clk) $first $last]
}
stitch $block 35 $flops(hclk)

# Scan outputs
# Every scan_out, the partitions' too, passes an AND with scan_en beside its
# pin. It then stays low in functional mode, as the RTL's tied outputs do, and
# no functional path meets the test ports' budget of 1000 ps in 1111.
set db [ord::get_db]
set gate_master [$db findMaster AND2x2_ASAP7_75t_R]
set scan_enable [[$block findBTerm scan_en] getNet]
for {set bit 0} {$bit < 36} {incr bit} {
  set port [$block findBTerm "scan_out\[$bit\]"]
  set chain_end [$port getNet]
  $port disconnect
  if {[$chain_end getName] eq [$port getName]} {
    $chain_end rename "scan_chain_end\[$bit\]"
  }
  set gated [odb::dbNet_create $block [$port getName]]
  $port connect $gated
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate$bit"]
  [$gate findITerm A] connect $chain_end
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $gated
  set pin [$port getBBox]
  $gate setLocation [expr {[$pin xMax] + 2 * $dbu}] [expr {([$pin yMin] + [$pin yMax]) / 2}]
  $gate setPlacementStatus PLACED
}
global_connect

name_port_nets
write_db build/sau_top/3_global.odb
