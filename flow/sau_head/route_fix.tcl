# sau_head last-violation ECO on the routed layout: transitions by driver size, hold by delay cells

source flow/asap7_corners.tcl
read_db build/sau_head/5_hold.odb
source flow/asap7_settings.tcl
file mkdir build/sau_head/reports build/sau_head/fix

foreach corner $corners {
  read_spef -corner $corner build/sau_head/hold/route.spef
}
set ::clock_tree_built 1
read_sdc constraints/sau_head_flow.sdc
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set_max_transition 140 [current_design]
report_check_types -max_slew -violators -digits 1

set block [ord::get_db_block]
set old_cells {}
foreach inst [$block getInsts] {
  dict set old_cells [$inst getName] [[$inst getMaster] getName]
}
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -start_incremental

# Port registers on the routed wires
# The sign-off holds every port register within 55.6 ps of the mean clock
# arrival of all registers. The tree stage aims at 15 ps on placement
# parasitics, and the routed wires can take a leaf well past that: in r1 the
# leaf clknet_leaf_74_clk_regs (u_gather's request and masked_request
# registers) read 59.6 ps on this stage's input and 56.9 ps at the sign-off.
# A port register more than 45 ps from the mean goes to a nearby register
# clock net of its own branch within 30 um that is clocked nearer the mean, as
# in the tree stage. Tried on r1's input to this stage: 13 registers moved,
# worst 59.6 to 56.0 ps in this reading (the sign-off reads about 1.5 ps less),
# 5 left over 45 ps (4 on clknet_leaf_84_clk_regs, with no such net near, which
# the sign-off put 51.9 ps from its mean); the hold repair
# below then put in 6 delay cells (hold +5.4 ps). No cell is added or moved. The
# tree stage's move estimates the nets that it touches, which this session,
# on the extraction, cannot (the estimator was never set up, and setting it
# up over the extraction stops the later repairs with EST-0104); here the
# touched nets keep their extracted wires, the new loads without a wire of
# their own, until the route.
source flow/port_balance.tcl
source flow/port_tree.tcl
rename est::estimate_parasitic_net ::fix_estimate_parasitic_net
proc est::estimate_parasitic_net {net} {}
set register_pins [register_clock_pins]
set port_pins [port_register_clock_pins clk {clk scan_en test_mode scan_in*}]
report_port_offsets $register_pins $port_pins 45.0 "on the routed wires"
set clock_nets_before {}
foreach pin $port_pins {
  dict set clock_nets_before [get_full_name $pin] [[[sta::sta_to_db_pin $pin] getNet] getName]
}
move_port_registers $register_pins $port_pins 45.0 30.0 20 45.0
rename est::estimate_parasitic_net {}
rename ::fix_estimate_parasitic_net est::estimate_parasitic_net
set moved_clock_nets {}
foreach pin $port_pins {
  set iterm [sta::sta_to_db_pin $pin]
  set before [dict get $clock_nets_before [get_full_name $pin]]
  if {[[$iterm getNet] getName] ne $before} {
    dict set moved_clock_nets $before [$block findNet $before]
    dict set moved_clock_nets [[$iterm getNet] getName] [$iterm getNet]
  }
}
report_port_offsets $register_pins $port_pins 45.0 "after the moves"

# Transitions over 140 ps
# The repair stage sizes a slow driver without looking at its own input, so a
# large new size can slow the net in front of it (h11: place10418 to BUFx24
# left its 78 um input net at 150.3 ps). Such a net's driver is sized up here.
# A buffer that this sizing puts after a driver with no larger size takes the
# slow wire, whose length the routed reading shows and the estimate does not:
# in r1 one such BUFx12f after a hold delay cell drove 36 um over banks 3 and
# 6 at 153.3 ps at the sign-off (157.4 ps here after the swap to LVT), and a
# BUFx24 in LVT read 147.3 ps on the same wire. The buffer is a BUFx24 in LVT,
# and its output net gets new guides. Where the buffer lands is the
# legalizer's: in the channel between banks 2 and 3, which the cells fill to
# 84%, it found room about 12 um from hold18917 (HB4xp67), whose output then
# routed at 154.9 ps; set at the driver, the same buffer was legalized about
# 15 um away and the one after u_softmax/_3635_ 22 um away, so it is not moved.
source flow/slew_repair.tcl
upsize_slow_drivers slow fix
set slow_wire_nets {}
foreach inst [$block getInsts] {
  if {[string match "*fix_slew_buffer*" [$inst getName]] && ![dict exists $old_cells [$inst getName]]} {
    replace_cell [get_cells [$inst getName]] BUFx24_ASAP7_75t_L
    set net [[$inst findITerm Y] getNet]
    dict set slow_wire_nets [$net getName] $net
    puts "fix_slew_buffer [$inst getName] BUFx24_ASAP7_75t_L on [$net getName]"
  }
}
# Clock pins to 95 ps, as in the repair stage: revision B0 holds every pin to
# 110 ps and may not touch the clock tree. The sizing above leaves clock nets
# alone, and in r1 wire12916/A, the end of a 35 um clock wire from a BUFx5,
# read 148.8 ps on this stage's input and 153.4 ps after its route. The
# driver is sized up, or a repeater goes halfway, as in the repair stage; the
# port registers' offsets are read again after it.
set_max_transition 95 [current_design]
repair_clock_slew slow fix
set_max_transition 140 [current_design]
report_port_offsets $register_pins $port_pins 45.0 "after the clock repair"

report_check_types -max_slew -violators -digits 1

# Hold at SS and FF
# The clock repairs of the repair stage moved some gated-clock latencies after
# its hold repair had timed them on the old wires.
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 3 -setup_margin 0 -max_buffer_percent 1 -verbose
set_dont_use $delay_cells
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set new_cells {}
set resized_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_cells $name]} {
    lappend new_cells $inst
  } elseif {[dict get $old_cells $name] ne [[$inst getMaster] getName]} {
    lappend resized_cells $inst
  }
}
puts "Cells added: [llength $new_cells]; cells resized: [llength $resized_cells]"

# Placement and routing
# Only the new and resized cells move. The touched nets get new guides and
# every signal net is routed again along its guides, because a route that kept
# the other wires stopped with DRT-1231 on two scan-enable pins (h11), as the
# repair stage's had.
if {[llength $new_cells] || [llength $resized_cells] || [dict size $moved_clock_nets]} {
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old_cells $name] && [dict get $old_cells $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set touched {}
  foreach inst [concat $new_cells $resized_cells] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  # The moved port registers' clock nets and the slow wires get new guides too
  dict for {name net} $moved_clock_nets {
    dict set touched $name $net
  }
  dict for {name net} $slow_wire_nets {
    dict set touched $name $net
  }
  puts "Nets rerouted: [dict size $touched]"
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file build/sau_head/reports/5_fix_congestion.rpt
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # The router's own end (64 passes; it stops at the first pass with no
  # marker left). With -droute_end_iter 20 the route of r1 ended after pass 20
  # on 5 markers, the same 5 after passes 18, 19 and 20, every one against a
  # fixed shape (M3 wires beside the supply via stacks of the M5 straps at
  # x 22.5 um, an M2 wire at bank 2's edge), and without a "stubborn tiles"
  # pass. In h12-again's three routes such a pass, after stalled passes, took
  # the last 32, 3 and 4 markers to 0. A route on the kept wires is no way out
  # here: on r1's database it stopped with DRT-1231 in its first pass.
  detailed_route \
    -output_drc build/sau_head/reports/5_fix_drc.rpt \
    -save_guide_updates \
    -verbose 1
}

# A route that leaves a routing marker stops the stage; its database is kept
# for a look. Without a route here the repair stage's markers are counted.
source flow/route_markers.tcl
if {[llength $new_cells] || [llength $resized_cells] || [dict size $moved_clock_nets]} {
  set drc_report build/sau_head/reports/5_fix_drc.rpt
} else {
  set drc_report build/sau_head/reports/5_hold_drc.rpt
}
if {[catch {check_routing_markers $drc_report} message]} {
  write_db build/sau_head/5_fix_rejected.odb
  error $message
}

name_port_nets
write_db build/sau_head/5_fix.odb

# Timing on a new extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/sau_head/fix/route.spef
foreach corner $corners {
  read_spef -corner $corner build/sau_head/fix/route.spef
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner $corners {
  report_checks -path_delay min -corner $corner -format end -group_path_count 5
}
set_max_transition 150 [current_design]
report_check_types -max_slew -max_capacitance -violators -digits 1
report_design_area
