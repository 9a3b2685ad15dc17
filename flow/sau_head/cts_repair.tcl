# sau_head timing repair on the built clock tree, slow and fast corners

source flow/asap7_corners.tcl
read_db build/sau_head/4_cts_tree.odb
source flow/asap7_settings.tcl
set_wire_rc -clock -layer M5

# Constraints on the built tree
# The port budgets count from the registers' mean clock arrival, which the SDC
# measures as it is read, so parasitics come first.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc constraints/sau_head_flow.sdc
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

# Transitions and setup
# Global-route parasitics read 96 ps worse at SS than these estimates, and
# extraction 70 ps worse, so setup is repaired here with 60 ps to spare.
# Transitions get a 25% margin here, where setup repair still follows: in run
# h5 the routed layout had 51 pins over 150 ps (an AND3x1 driving 25 flops at
# 368 ps), though the flow's limit is 100 ps.
repair_design -slew_margin 25 -cap_margin 20
repair_timing -setup -setup_margin 60 -repair_tns 100 -max_passes 200 -verbose

# Hold at SS and FF
# The margin of 20 ps covers B0's 10 ps hold uncertainty and the 4 to 6 ps that
# flat timing reads worse than the partition alone. The delay cells are freed
# for this step only.
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 20 -setup_margin 0 -max_buffer_percent 30 -verbose
set_dont_use $delay_cells

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew -setup
report_design_area

name_port_nets
write_db build/sau_head/4_cts.odb
