# sau_top setup repair on the routed layout by threshold swap

source flow/sau_top/corners.tcl
read_liberty -corner ss build/sau_top/sau_head_ss.lib
read_liberty -corner ff build/sau_top/sau_head_ff.lib
read_db build/sau_top/5_route.odb
source flow/sau_top/settings.tcl

# Extracted parasitics, from a session of their own
read_spef -corner ss build/sau_top/eco/route.spef
read_spef -corner ff build/sau_top/eco/route.spef
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Threshold swap
source flow/vt_swap.tcl
swap_thresholds ss 15 12

# Results
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -corner ss -format end -group_path_count 5
report_checks -path_delay min -corner ff -format end -group_path_count 5

name_port_nets
write_db build/sau_top/5_eco.odb
