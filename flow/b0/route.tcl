# Revision B0 detailed route, either level

source flow/b0/session.tcl
source flow/eco_route.tcl
set out build/sau_${level}_b0
set block [ord::get_db_block]

# The A0 levels' detailed-route layers: the top routes signals to M7 and no
# higher, its clock trunk on M6 with drops on M7, as A0's top route does.
if {$level eq "head"} {
  set_routing_layers -signal M2-M6 -clock M4-M6
} else {
  set_routing_layers -signal M2-M7 -clock M6-M7
}

# The nets that the ECO touched are routed along their new guides and every
# other wire stays (flow/eco_route.tcl), up to the router's own end of 64
# passes, on the partition within A0's abstract (flow/b0/session.tcl).
set blockages [block_outside_a0]
eco_detailed_route $out/reports/5_route_drc.rpt $out/reports/5_route 8 \
  -output_maze $out/reports/5_route_maze.log \
  -verbose 1
unblock $blockages
check_antennas

# A route with markers left is kept under another name for a look, never as the stage's result.
name_port_nets
set markers [routing_markers $out/reports/5_route_drc.rpt]
puts "b0_route [$block getName]: $markers markers"
if {$markers > 0} {
  write_db $out/5_route_rejected.odb
  error "$markers routing markers left in [$block getName]"
}
write_db $out/5_route.odb

# Extraction for the last-violation stage, made after the database is written:
# an extraction reorders the wires in the session's database, and a route
# after it in the same session, or a database written after it, would start
# from those wires.
file mkdir $out/route
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out/route/route.spef
