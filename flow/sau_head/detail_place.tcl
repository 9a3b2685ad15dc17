# sau_head detailed placement

source flow/asap7_views.tcl
read_db build/sau_head/3_gpl.odb
source flow/asap7_settings.tcl
read_sdc constraints/sau_head_func.sdc

detailed_placement
optimize_mirroring

# Legality and supplies
# The flow stops on an overlap or an illegal cell, macros included, and on a
# supply pin that the grid does not reach.
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

estimate_parasitics -placement
report_worst_slack -max
report_tns

name_port_nets
write_db build/sau_head/3_place.odb
