# sau_top, scan shift mode (ps, fF)

# Core clock
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# Fabric clock, asynchronous to clk
create_clock -name hclk -period 5000 [get_ports hclk]
set_clock_uncertainty -setup 33 [get_clocks hclk]
set_clock_uncertainty -hold 5 [get_clocks hclk]

# Mode
# Shift mode selects the scan path in every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_en]
# test_mode high bypasses the core reset synchronizer for the tester.
set_case_analysis 1 [get_ports test_mode]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The value banks and the row-state macros have typical views only, so they carry
# 10% on their delay arcs and on their setup and hold checks. The check factor
# is 1.10 early and late alike: OpenSTA takes a hold check with the early factor,
# and both requirements must grow.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -early -cell_check 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -late -cell_check 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_128x64}]

# Electrical
set_max_transition 150 [current_design]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets
# The tester's 1000 ps (20% of the shift period) applies at every port.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set fabric_outside [at_mean_arrival hclk]

# Score, north edge
set_input_delay {*}$core_outside -max 1000 [get_ports {score_valid score_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {score_valid score_data[*]}]
set_output_delay {*}$core_outside -max 1000 [get_ports score_ready]
set_output_delay {*}$core_outside -min 0 [get_ports score_ready]

# Fill, north edge
set_input_delay {*}$core_outside -max 1000 [get_ports {fill_valid fill_addr[*] fill_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {fill_valid fill_addr[*] fill_data[*]}]
set_output_delay {*}$core_outside -max 1000 [get_ports fill_ready]
set_output_delay {*}$core_outside -min 0 [get_ports fill_ready]

# Output, south edge
set_input_delay {*}$core_outside -max 1000 [get_ports {out_ready[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {out_ready[*]}]
set output_ports [get_ports {out_valid[*] out_data[*] out_weight[*] out_half[*] out_row[*] out_first[*] out_last[*] out_row_last[*] out_scale[*]}]
set_output_delay {*}$core_outside -max 1000 $output_ports
set_output_delay {*}$core_outside -min 0 $output_ports

# Tied partition outputs
# The partition ties out_scale[31], out_weight[14] and out_weight[15] to 0,
# because a weight is at most 1.0 and out_scale is never negative
# (specification, Weights and correction), so its timing view has no arc to
# them. Case analysis holds them at that value, so the output stages' spare
# registers behind them are constant rather than unconstrained.
set_case_analysis 0 [get_pins {u_head*/out_scale[31] u_head*/out_weight[14] u_head*/out_weight[15]}]

# AHB-Lite, west edge
set ahb_inputs [get_ports {hresetn hsel hwrite hready haddr[*] htrans[*] hsize[*] hburst[*] hprot[*] hwdata[*]}]
set_input_delay {*}$fabric_outside -max 1000 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1000 [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {hrdata[*] hreadyout hresp}]

# Core reset, west edge
# With the synchronizer bypassed, rst_n is the synchronous reset of the core domain.
set_input_delay {*}$core_outside -max 1000 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]

# Test, west edge
# Chains 0 to 34 shift on clk and chain 35 on hclk.
set core_chains {}
for {set chain 0} {$chain < 35} {incr chain} {
  lappend core_chains $chain
}
set core_test_inputs [get_ports [concat scan_en test_mode [lmap chain $core_chains {format "scan_in\[%d\]" $chain}]]]
set_input_delay {*}$core_outside -max 1000 $core_test_inputs
set_input_delay {*}$core_outside -min 0 $core_test_inputs
set core_scan_out [get_ports [lmap chain $core_chains {format "scan_out\[%d\]" $chain}]]
set_output_delay {*}$core_outside -max 1000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$fabric_outside -max 1000 [get_ports {scan_in[35]}]
set_input_delay {*}$fabric_outside -min 0 [get_ports {scan_in[35]}]
set_output_delay {*}$fabric_outside -max 1000 [get_ports {scan_out[35]}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {scan_out[35]}]

# Crossings between clk and hclk
# The clocks stay asynchronous in shift, and the functional crossings still
# exist, so they keep the functional mode's bound of one core period.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The two clocks have no phase relation, so no hold check applies from hclk to clk.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# The same bound from clk to hclk, for ack, done and the core-ready status.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# No hold check applies from clk to hclk either.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
