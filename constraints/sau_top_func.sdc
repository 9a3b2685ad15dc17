# sau_top, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# Fabric clock, asynchronous to clk
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 33 [get_clocks hclk]
set_clock_uncertainty -hold 5 [get_clocks hclk]

# Mode
# Functional mode holds the scan enable low in the top and in every partition.
set_case_analysis 0 [get_ports scan_en]
# test_mode low puts the core reset through its synchronizer.
set_case_analysis 0 [get_ports test_mode]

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
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set fabric_outside [at_mean_arrival hclk]

# Score, north edge
set_input_delay {*}$core_outside -max 400 [get_ports {score_valid score_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {score_valid score_data[*]}]
set_output_delay {*}$core_outside -max 400 [get_ports score_ready]
set_output_delay {*}$core_outside -min 0 [get_ports score_ready]

# Fill, north edge
set_input_delay {*}$core_outside -max 550 [get_ports {fill_valid fill_addr[*] fill_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {fill_valid fill_addr[*] fill_data[*]}]
set_output_delay {*}$core_outside -max 550 [get_ports fill_ready]
set_output_delay {*}$core_outside -min 0 [get_ports fill_ready]

# Output, south edge
set_input_delay {*}$core_outside -max 450 [get_ports {out_ready[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {out_ready[*]}]
set output_ports [get_ports {out_valid[*] out_data[*] out_weight[*] out_half[*] out_row[*] out_first[*] out_last[*] out_row_last[*] out_scale[*]}]
set_output_delay {*}$core_outside -max 450 $output_ports
set_output_delay {*}$core_outside -min 0 $output_ports

# Tied partition outputs
# The partition ties out_scale[31], out_weight[14] and out_weight[15] to 0,
# because a weight is at most 1.0 and out_scale is never negative
# (specification, Weights and correction), so its timing view has no arc to
# them. Case analysis holds them at that value, so the output stages' spare
# registers behind them are constant rather than unconstrained.
set_case_analysis 0 [get_pins {u_head*/out_scale[31] u_head*/out_weight[14] u_head*/out_weight[15]}]

# AHB-Lite, west edge
# hresetn is released synchronously to hclk, so it takes the bus budget.
set ahb_inputs [get_ports {hresetn hsel hwrite hready haddr[*] htrans[*] hsize[*] hburst[*] hprot[*] hwdata[*]}]
set_input_delay {*}$fabric_outside -max 1000 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 1000 [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay {*}$fabric_outside -min 0 [get_ports {hrdata[*] hreadyout hresp}]

# Core reset, west edge
# rst_n is asynchronous and bounded only by the maximum delay below, which
# leaves out clock latency. Its delay therefore counts from the clock edge
# itself, not from the registers' mean arrival, which would add the tree's
# latency back in.
set_input_delay -clock clk -max 0 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]

# rst_n is asserted asynchronously and released through the core reset
# synchronizer, so its wire to the synchronizer is bounded to one core period
# and removal is not checked.
set_max_delay 1111 -ignore_clock_latency -from [get_ports rst_n]
# The synchronizer takes the release, so rst_n has no hold requirement.
set_false_path -hold -from [get_ports rst_n]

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

# Scan inputs
# Each scan input reaches only SI pins, the top's own and those inside the
# partitions, and scan_en holds them off in functional mode. Neither the scan
# flops' SI setup arcs nor the partitions' views carry that condition, so the
# functional paths from these ports are cut here.
set_false_path -from [get_ports {scan_in[*]}]

# Crossings between clk and hclk
# Every crossing passes a two-stage synchronizer (req, ack) or carries data that
# the start handshake holds stable (ROWS, TILES), so setup is bounded to one core
# period to keep the bits of a crossing together.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The two clocks have no phase relation, so no hold check applies from hclk to clk.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# The same bound from clk to hclk, for ack, done and the core-ready status.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# No hold check applies from clk to hclk either.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
