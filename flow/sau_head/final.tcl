# sau_head fill, final database, DEF, netlist, abstract and parasitics by corner

set corners {slow fast typical}
source flow/asap7_corners.tcl
read_db build/sau_head/5_swap.odb
source flow/asap7_settings.tcl

# Supply vias at the macros' pin edges
# The macro grid's single vias on a strap along a macro's pin edge face the
# router's wire ends into that edge's pins 39 nm away, under the 40 nm M4
# spacing (M4.S.2 at the top in t12, 74 places in each partition). Each moves
# along its strap until it clears the spacing by 4 nm.
source flow/sau_head/macro_edge_vias.tcl
clear_macro_edge_vias 40 4

# Fill
# Plain fillers only, one set for each threshold voltage's implant. Decap cells
# placed after routing can break spacing to the wires already there.
set fillers {}
foreach flavour {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
global_connect

# Database, DEF and netlist
# Both are written ahead of extraction, which drops the router's patches.
name_port_nets
write_db build/sau_head/6_final.odb
write_def build/sau_head/6_final.def
file mkdir build/sau_head/views
set physical_only [concat TAPCELL_ASAP7_75t_R $fillers]
write_verilog -remove_cells $physical_only build/sau_head/views/sau_head.v
write_abstract_lef -bloat_occupied_layers build/sau_head/views/sau_head.lef

# Parasitics
# ASAP7 has one set of extraction rules, so every corner's SPEF is the same
# extraction under its corner's name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner $corners {
  write_spef build/sau_head/views/sau_head_$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner build/sau_head/views/sau_head_$corner.spef
}

# Timing on extracted parasitics, sign-off constraints
set ::clock_tree_built 1
read_sdc constraints/sau_head_func.sdc
foreach corner $corners {
  report_checks -path_delay max -corner $corner -format end -group_path_count 3
  report_checks -path_delay min -corner $corner -format end -group_path_count 3
}
report_tns
report_check_types -max_slew -max_capacitance -violators
report_design_area
