# Revision B0 fill, final database, DEF, netlist and parasitics, either level

# B0_ROUTED names the routed database: 5_swap, after the last-violation stage and the threshold swap
set routed [expr {[info exists ::env(B0_ROUTED)] ? $::env(B0_ROUTED) : "5_swap"}]
set ::env(B0_DB) build/sau_$::env(B0_LEVEL)_b0/$routed.odb
source flow/b0/session.tcl
set out build/sau_${level}_b0

# Fill
# The same plain fillers as A0, one set for each threshold voltage's implant
set fillers {}
foreach flavour {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fillers
check_placement -verbose
global_connect

# Database, DEF and netlist, ahead of extraction, which drops the router's patches
name_port_nets
write_db $out/6_final.odb
write_def $out/6_final.def
file mkdir $out/views
write_verilog -remove_cells [concat TAPCELL_ASAP7_75t_R $fillers] $out/views/sau_$level.v
if {$level eq "head"} {
  # B0's own abstract, which flow/b0/abstract_check.py compares with A0's
  write_abstract_lef -bloat_occupied_layers $out/views/sau_head_own.lef
}

# Parasitics
# ASAP7 has one set of extraction rules, so every corner's SPEF is the same
# extraction under its corner's name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {slow fast typical} {
  write_spef $out/views/sau_${level}_$corner.spef
}
