# Revision B0 detailed route, either level

source flow/b0/session.tcl
set out build/sau_${level}_b0
set block [ord::get_db_block]

# The A0 levels' detailed-route layers: the top routes signals to M7 and no
# higher, its clock trunk on M6 with drops on M7, as A0's top route does.
if {$level eq "head"} {
  set_routing_layers -signal M2-M6 -clock M4-M6
} else {
  set_routing_layers -signal M2-M7 -clock M6-M7
}

# Every net routed again along its guides
# A0's wiring on h7 reads back with about 700 of the router's own markers,
# spread over the partition and mostly far from the ECO. The router reworks
# them in its repair iterations, and where an old wire ends on a pin at a
# worker's edge, away from all of the pin's access points, it stops with
# DRT-1231 (u_softmax/stage_sum[9]/SI, 30 um from the nearest changed cell).
# Without old wires every pin is reached from its access points, as in A0's
# own route. The guides are kept, so each net stays within its A0 guides.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# A0's limit of iterations at each level: 12 in the partition, 15 at the top
detailed_route \
  -droute_end_iter [expr {$level eq "head" ? 12 : 15}] \
  -output_drc $out/reports/5_route_drc.rpt \
  -output_maze $out/reports/5_route_maze.log \
  -save_guide_updates \
  -verbose 1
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
