# sau_top extraction of the routed layout for the threshold swap
#
# Extraction drops the router's patches from the database, so it runs in a
# session of its own, which writes only the parasitics.

source flow/sau_top/corners.tcl
read_liberty -corner ss build/sau_top/sau_head_ss.lib
read_liberty -corner ff build/sau_top/sau_head_ff.lib
read_db build/sau_top/5_route.odb
source flow/sau_top/settings.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file mkdir build/sau_top/eco
write_spef build/sau_top/eco/route.spef
