# sau_head timing-driven global placement and electrical repair

source flow/asap7_views.tcl
read_db build/sau_head/3_scan.odb
source flow/asap7_settings.tcl

# Constraints
# The flow stops on a constraint that matches nothing or on an unconstrained endpoint.
utl::redirectStringBegin
read_sdc constraints/sau_head_func.sdc
check_setup -verbose
set messages [utl::redirectStringEnd]
puts $messages
if {[regexp {not found|unconstrained|missing set_|no clock|loop} $messages]} {
  error "constraints do not cover the design"
}

# Global placement
set_global_routing_layer_adjustment M2-M6 0.25
global_placement -timing_driven -routability_driven -density 0.70

# Tie cells
# The kept hierarchy leaves constant inputs of the exp_base_change instances
# unfolded, so one tie cell drove 263 pins at a 773 ps transition. Each pin
# gets a tie cell of its own, placed beside it.
foreach {master port} {TIELOx1_ASAP7_75t_R L TIEHIx1_ASAP7_75t_R H} {
  set library [get_name [get_property [lindex [get_lib_cells */$master] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$master/$port
}

# Electrical repair
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# Setup repair
repair_timing -setup -skip_last_gasp -max_passes 200
report_worst_slack -max
report_tns

name_port_nets
write_db build/sau_head/3_gpl.odb
