# sau_head setup repair on the routed layout by threshold swap

set corners {slow fast}
source flow/asap7_corners.tcl
read_db build/sau_head/5_route.odb
source flow/asap7_settings.tcl

# Extracted parasitics, from a session of their own
foreach corner $corners {
  read_spef -corner $corner build/sau_head/eco/route.spef
}
set ::clock_tree_built 1
read_sdc constraints/sau_head_func.sdc
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Threshold swap
source flow/vt_swap.tcl
swap_thresholds slow 15 12

# Results
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
foreach corner $corners {
  report_checks -path_delay max -corner $corner -format end -group_path_count 5
  report_checks -path_delay min -corner $corner -format end -group_path_count 5
}
report_check_types -max_slew -max_capacitance -violators -digits 1

name_port_nets
write_db build/sau_head/5_eco.odb
