# sau_head, functional mode (ps, fF)

# Core clock
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 5 [get_clocks clk]

# Mode
# Functional mode holds the scan enable low. test_mode reaches no logic in the
# partition, which has no reset synchronizer, so it takes no case analysis here.
set_case_analysis 0 [get_ports scan_en]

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
# Every port but out_ready meets a register on both sides of the boundary, and
# the top keeps its side in the bands right beside the partition edge (U0 to U1
# and U6 to U7). Each side gets 400 ps (36% of the period). That leaves 278 ps of
# the period, after the 33 ps uncertainty, for the skew between the top's and the
# partition's trees and for the wire across the band. out_ready leaves the top's
# ready register and is used directly here, so its 711 ps inside hold the
# partition's own logic.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Score and fill, north edge
set_input_delay {*}$outside -max 400 [get_ports {score_valid score_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {score_valid score_data[*]}]
set_input_delay {*}$outside -max 400 [get_ports {fill_valid fill_addr[*] fill_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {fill_valid fill_addr[*] fill_data[*]}]

# Output, south edge
set_input_delay {*}$outside -max 400 [get_ports out_ready]
set_input_delay {*}$outside -min 0 [get_ports out_ready]
set output_ports [get_ports {out_valid out_data[*] out_weight[*] out_half out_row[*] out_first out_last out_row_last out_scale[*]}]
set_output_delay {*}$outside -max 400 $output_ports
set_output_delay {*}$outside -min 0 $output_ports

# Control and reset, west edge
set_input_delay {*}$outside -max 400 [get_ports {rst_n ctl_valid ctl_row[*] ctl_first ctl_last}]
set_input_delay {*}$outside -min 0 [get_ports {rst_n ctl_valid ctl_row[*] ctl_first ctl_last}]
set_output_delay {*}$outside -max 400 [get_ports {sts_credit sts_idle}]
set_output_delay {*}$outside -min 0 [get_ports {sts_credit sts_idle}]

# Test, west edge
set_input_delay {*}$outside -max 400 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
