# sau_top final database, netlist and DEF, then timing on extracted parasitics at SS and FF

source flow/sau_top/corners.tcl
read_liberty -corner ss build/sau_top/sau_head_ss.lib
read_liberty -corner ff build/sau_top/sau_head_ff.lib
read_db build/sau_top/5_swap.odb
source flow/sau_top/settings.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
source flow/sau_top/clock_balance.tcl
source flow/port_balance.tcl
set views {ss build/sau_top/sau_head_ss.lib ff build/sau_top/sau_head_ff.lib}

# Database checks
global_connect
check_placement -verbose
check_antennas

# Final views
# The DEF and the database are written before extraction, which drops the
# router's patches.
name_port_nets
write_db build/sau_top/6_final.odb
write_def build/sau_top/6_final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} build/sau_top/6_final.v

# Extraction
# ASAP7 has one set of extraction rules, read at both corners.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef build/sau_top/6_final.spef
read_spef -corner ss build/sau_top/6_final.spef
read_spef -corner ff build/sau_top/6_final.spef
# The SDC again on the extracted wires: its port budgets count from the clock
# arrivals, which it read above on the unextracted tree.
read_sdc $::env(TOP_SDC)

# Timing
report_partition_clocks $views
report_port_window "on the final extraction"
report_clock_skew
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -corner ss -group_path_count 3 -format end
foreach corner {ss ff} {
  report_checks -path_delay min -corner $corner -group_path_count 3 -format end
}
report_checks -path_delay max -corner ss -fields {slew cap fanout} -digits 1 > build/sau_top/reports/6_setup.rpt
report_checks -path_delay min -corner ff -fields {slew cap fanout} -digits 1 > build/sau_top/reports/6_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
