# sau_head, scan shift mode (ps, fF)

# Core clock
create_clock -name clk -period 5000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# Mode
# Shift mode selects the scan path in every flop and opens every clock gate.
# test_mode reaches no logic in the partition, so it takes no case analysis here.
set_case_analysis 1 [get_ports scan_en]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The value banks and the row-state macro have typical views only, so they carry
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
# Timing views are written with port_driver set to "", because write_timing_model
# would otherwise count the driver into every arc.
if {![info exists port_driver]} {
  set port_driver BUFx4_ASAP7_75t_R
}
if {$port_driver ne ""} {
  set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets
# The tester's 1000 ps (20% of the shift period) applies at every port.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Score and fill, north edge
set_input_delay {*}$outside -max 1000 [get_ports {score_valid score_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {score_valid score_data[*]}]
set_input_delay {*}$outside -max 1000 [get_ports {fill_valid fill_addr[*] fill_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {fill_valid fill_addr[*] fill_data[*]}]

# Output, south edge
set_input_delay {*}$outside -max 1000 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]
set output_ports [get_ports {out_valid out_data[*] out_weight[*] out_half out_row[*] out_first out_last out_row_last out_scale[*]}]
set_output_delay {*}$outside -max 1000 $output_ports
set_output_delay {*}$outside -min 0 $output_ports

# Control and reset, west edge
set_input_delay {*}$outside -max 1000 [get_ports {rst_n ctl_valid ctl_row[*] ctl_first ctl_last}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n ctl_valid ctl_row[*] ctl_first ctl_last}]
set_output_delay {*}$outside -max 1000 [get_ports {sts_credit sts_idle}]
set_output_delay {*}$outside -min 0 [get_ports {sts_credit sts_idle}]

# Test, west edge
set_input_delay {*}$outside -max 1000 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max 1000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
