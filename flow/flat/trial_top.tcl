# Top netlist and global-route parasitics from the furthest top database, for trial flat timing before the top is routed

set ::env(TOP_CORNERS) ss
source flow/sau_top/corners.tcl
read_liberty -corner ss build/sau_top/sau_head_ss.lib
set database [lindex [lsort [glob build/sau_top/5_groute.odb build/sau_top/5_route.odb]] end]
read_db $database
source flow/sau_top/settings.tcl

# Views
# These parasitics are the global router's estimate, not an extraction, so
# every figure timed on them is an estimate.
file mkdir build/flat/trial
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} build/flat/trial/sau_top.v
estimate_parasitics -global_routing -spef_file build/flat/trial/sau_top_groute.spef
puts "trial views from $database"
