# sau_top global route, repair on its parasitics, and fill

source flow/sau_top/corners.tcl
read_liberty -corner ss build/sau_top/sau_head_ss.lib
read_liberty -corner ff build/sau_top/sau_head_ff.lib
read_db build/sau_top/4_cts_shift.odb
source flow/sau_top/settings.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source flow/sau_top/clock_balance.tcl
source flow/port_balance.tcl
set views {ss build/sau_top/sau_head_ss.lib ff build/sau_top/sau_head_ff.lib}
file mkdir build/sau_top/reports

# Layers
# Signals stay on M2 to M7 and the clock on M6 and M7. Left on M2 and M3, the
# long clock and signal wires across the die read seconds of delay, so the
# router weighs resistance. The partitions own M1 to M6, so horizontal M6
# exists only in the bands and channels. The clock trunk
# (flow/sau_top/clock_trunk.tcl) keeps every horizontal run there and crosses
# the partition row only vertically, on M7 in the west column and channels.
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Route
pin_access
global_route -congestion_iterations 50 -verbose -resistance_aware \
  -congestion_report_file build/sau_top/reports/5_congestion.rpt

# Electrical repair
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_design -slew_margin 27 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -resistance_aware -congestion_report_file build/sau_top/reports/5_congestion_design.rpt

# Timing
# The trunk's latency at this stage stays near the estimate the tree stage
# repaired against, so only tens of endpoints are left. Hold is repaired as at
# the tree stage, with test_mode free, the HB delay cells freed for that step
# only, the port trunks and clock-gate enables held and the setup repair's
# margin kept. Repair estimates the nets it touched from placement until they
# are routed again, and on t8 the score_valid fan-out came back 37 ps slower
# after the reroute, so a second round repairs on the new routes by resizing
# only. Its hold repair also holds every net with less than 150 ps of setup
# slack (an HB4 cell takes about 125 ps at SS), since on t8 it otherwise put a
# delay cell for score_accept ahead of the score_valid fork.
set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
foreach round {1 2} {
  estimate_parasitics -global_routing
  if {$round == 1} {
    repair_timing -setup -setup_margin 20 -repair_tns 100 -max_passes 100
  } else {
    repair_timing -setup -setup_margin 20 -repair_tns 100 -max_passes 100 -skip_buffer_removal -skip_buffering
  }
  unset_case_analysis [get_ports test_mode]
  unset_dont_use $delay_cells
  set held_nets [concat [gate_enable_nets] [port_trunk_nets]]
  if {$round == 2} {
    lappend held_nets {*}[setup_critical_nets 150]
  }
  puts "Round $round: [llength $held_nets] nets held for hold repair"
  set_dont_touch $held_nets
  repair_timing -hold -hold_margin 15 -setup_margin 20 -max_buffer_percent 10
  unset_dont_touch $held_nets
  set_dont_use $delay_cells
  set_case_analysis 0 [get_ports test_mode]
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -resistance_aware \
    -congestion_report_file build/sau_top/reports/5_congestion_timing$round.rpt
}
estimate_parasitics -global_routing

# Fill
# Fill and decaps go in ahead of the router, which then sees them, and every row
# ends up filled. Each threshold flavour needs fill of its own implant.
set fill_masters {}
foreach vt {R L} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_masters ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

# Results
estimate_parasitics -global_routing
check_clock_layers M7
report_partition_clocks $views
report_port_window "at global route"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
foreach corner {ss ff} {
  report_checks -path_delay min -corner $corner -group_path_count 1 -format end
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

name_port_nets
write_db build/sau_top/5_groute.odb
