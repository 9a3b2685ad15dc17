# sau_head extraction of the routed layout for the threshold swap
#
# Extraction drops the router's patches from the database, so it runs in a
# session of its own, which writes only the parasitics.

set corners {slow fast}
source flow/asap7_corners.tcl
read_db build/sau_head/5_route.odb
source flow/asap7_settings.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file mkdir build/sau_head/eco
write_spef build/sau_head/eco/route.spef
