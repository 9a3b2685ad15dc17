# sau_top detailed route on M2 to M7

read_db build/sau_top/5_groute.odb
set_thread_count 8
file mkdir build/sau_top/reports

# The clock keeps to M6 and M7 as in the global route. The partition's route
# found its last markers by iteration 4, so the search ends after iteration 15
# rather than the default 64.
set_routing_layers -signal M2-M7 -clock M6-M7
detailed_route \
  -droute_end_iter 15 \
  -output_drc build/sau_top/reports/5_route_drc.rpt \
  -save_guide_updates \
  -verbose 1

# ASAP7's technology LEF has no antenna rules, so this check only confirms that.
check_antennas -report_file build/sau_top/reports/5_antennas.rpt

write_db build/sau_top/5_route.odb
