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

# Channel between banks 2 and 3
# The tree, repair and hold stages put their buffers beside the nets that they
# mend, and many of the nets between the gather unit and the banks cross this
# channel: at 56% cell area after global placement it filled to 84% by the
# routed stages, where the legalizer found no room for a buffer near its
# driver and the router's last markers stayed. A partial placement blockage
# (maximum density 60%) holds global placement to 60% of the density target
# there (about 36% cell area), which leaves the later stages their room. It
# serves global placement only and is taken away after it: the detailed placer
# reads such a blockage as closed to cells.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bank_box {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [regexp {g_bank\D*(\d)} [$inst getName] -> bank]} {
    dict set bank_box $bank [$inst getBBox]
  }
}
set west [dict get $bank_box 2]
set east [dict get $bank_box 3]
set channel [list [expr {[$west xMax] / double($dbu)}] [expr {[$west yMin] / double($dbu)}] \
                  [expr {[$east xMin] / double($dbu)}] [expr {[$west yMax] / double($dbu)}]]
puts "Channel between banks 2 and 3: $channel (um), placement blockage at 60%"
set blockages_before [$block getBlockages]
create_blockage -region $channel -max_density 60
set channel_blockages {}
foreach blockage [$block getBlockages] {
  if {$blockage ni $blockages_before} {
    lappend channel_blockages $blockage
  }
}
if {[llength $channel_blockages] != 1} {
  error "channel blockage not created ([llength $channel_blockages] new blockages)"
}

# Global placement
set_global_routing_layer_adjustment M2-M6 0.25
global_placement -timing_driven -routability_driven -density 0.70
foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}
puts "Channel blockage taken away; blockages left: [llength [$block getBlockages]]"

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
