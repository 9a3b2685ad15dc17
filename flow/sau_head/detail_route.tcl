# sau_head detailed route

source flow/asap7_corners.tcl
read_db build/sau_head/5_grt.odb
source flow/asap7_settings.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# The first route reached its last 4 markers in iteration 4 and then spent 60
# more iterations on them, so the search ends after iteration 12.
detailed_route \
  -droute_end_iter 12 \
  -output_drc build/sau_head/reports/5_route_drc.rpt \
  -output_maze build/sau_head/reports/5_route_maze.log \
  -save_guide_updates \
  -verbose 1
check_antennas

name_port_nets
write_db build/sau_head/5_route.odb
