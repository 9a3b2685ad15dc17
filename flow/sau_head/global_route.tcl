# sau_head global route, repair on routed parasitics, antenna check

source flow/asap7_corners.tcl
read_db build/sau_head/4_cts.odb
source flow/asap7_settings.tcl
set_wire_rc -clock -layer M5

# Constraints on the built tree
# The router takes the clock nets from the constraints, so they come first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/sau_head_flow.sdc

# Layers
# Signals use M2 to M6 and the tree M4 to M6. The top owns M7 and above.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
file mkdir build/sau_head/reports
global_route -congestion_report_file build/sau_head/reports/5_grt_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# Port registers on global-route parasitics
source flow/port_balance.tcl
source flow/port_tree.tcl
set register_pins [register_clock_pins]
set port_pins [port_register_clock_pins clk {clk scan_en test_mode scan_in*}]
report_port_offsets $register_pins $port_pins 30.0 "at global route"

# Transitions and hold
# Plain repair_design: with a 30% slew margin here (run h5) it added 4,863
# buffers and took setup from -123.6 to -300.0 ps at SS. The ECO revision's
# 110 ps transition limit is met on the routed layout instead.
# Transitions are repaired on placement parasitics. On the routed ones the
# resizer buffered nets that the router had detoured round the head of channel
# B, and the buffers kept the detours: setup went from -52.9 to -213.6 ps (h8).
# Setup repair here re-routes every net it touches and ran for over five
# minutes without finishing a pass, so setup is repaired after the tree only.
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
global_route -start_incremental
estimate_parasitics -placement
repair_design
estimate_parasitics -global_routing
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 20 -setup_margin 0 -max_buffer_percent 30
set_dont_use $delay_cells
detailed_placement
global_route -end_incremental -congestion_report_file build/sau_head/reports/5_grt_congestion_repair.rpt

# Antennas
# The kit's technology LEF has no antenna rules, so the check finds nothing to
# repair. It runs here so that a later kit change would show.
check_antennas

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_port_offsets $register_pins $port_pins 30.0 "after repair"

name_port_nets
write_db build/sau_head/5_grt.odb
