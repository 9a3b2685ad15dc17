# sau_top clock trees for clk and hclk, then repair at SS and FF

source flow/sau_top/corners.tcl
read_liberty -corner ss build/sau_top/sau_head_ss.lib
read_liberty -corner ff build/sau_top/sau_head_ff.lib
read_db build/sau_top/3_detail.odb
source flow/sau_top/settings.tcl
read_sdc $::env(TOP_SDC)
source flow/sau_top/clock_balance.tcl
set views {ss build/sau_top/sau_head_ss.lib ff build/sau_top/sau_head_ff.lib}

# Trunk
# The platform estimates clock wires at 51 ohm/um, while they are routed on M6
# and M7 at 12.
set_wire_rc -clock -layer M6
source flow/sau_top/clock_trunk.tcl
set_placement_padding -global -left 0 -right 0
detailed_placement

# Leaf trees
# The builder gets only the nets below the trunk, so it builds the register
# groups' and clock gates' local trees and leaves the trunk as it is. hclk
# stays wholly its own.
configure_cts_characterization -max_slew 60
clock_tree_synthesis -clk_nets [join [concat [trunk_leaf_nets] hclk]] \
  -sink_clustering_enable -sink_clustering_max_diameter 50 -distance_between_buffers 100 \
  -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}

# Long clock wires
# Repeaters that repair puts on clock wires are sized up to the strongest
# buffer that shares their pins.
set block [ord::get_db_block]
estimate_parasitics -placement
repair_clock_nets -max_wire_length 120
foreach inst [$block getInsts] {
  if {[regexp {^(wire|max_length|load_slew)} [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [$output getSigType] eq "CLOCK"} {
      replace_cell [$inst getName] BUFx16f_ASAP7_75t_R
    }
  }
}

# Chain lengths
# A view taken from a partition without its own tree gives the delay of an
# unbuffered clock net as insertion, which would delay every top register by
# nanoseconds. Its insertion then counts as zero until the partition has a
# tree. On the wider outline one pass read every group 43 ps early after an
# edit elsewhere, so the trim gets passes to spare.
set_propagated_clock [all_clocks]
set insertion 0.0
if {[info exists ::env(HEAD_TREE)] && $::env(HEAD_TREE)} {
  set insertion [view_insertion [dict get $views ss]]
  set insertion [expr {([dict get $insertion min] + [dict get $insertion max]) / 2.0}]
}
trim_trunk_chains $insertion 8
set_placement_padding -global -left 0 -right 0
detailed_placement

# Port budgets against the built tree
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
report_clock_skew
report_partition_clocks $views
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Port registers
# The trunk's balance is kept as built. Moving tree buffers by
# flow/port_balance.tcl widened the spread on the trunk from 62 to 77 ps at SS
# and left 178 ps of slew behind its BUFx2 delay buffers, so that script only
# finds the registers on clk port paths here.
source flow/port_balance.tcl
set port_pins [port_register_clock_pins clk {clk hclk scan_en test_mode scan_in*}]
set port_arrivals [lmap pin $port_pins {get_property $pin arrival_max_rise}]
puts [format "Port registers: %d, clock arrival at SS min %.1f, mean %.1f, max %.1f ps" [llength $port_pins] \
  [tcl::mathfunc::min {*}$port_arrivals] [expr {[tcl::mathop::+ {*}$port_arrivals] / [llength $port_arrivals]}] \
  [tcl::mathfunc::max {*}$port_arrivals]]

# Repair
# The slew margin aims at the ECO revision's 110 ps limit.
repair_design -slew_margin 27 -cap_margin 20
repair_timing -setup -setup_margin 15 -repair_tns 100

# Hold, with test_mode free so that the reset bypass of shift mode is covered
# too. The scan flops' SI checks hold in either mode, and scan_en is a constant
# in both, so it stays held. The platform bars the HB delay cells by their xp
# names.
# Input budgets count from the registers' mean clock arrival. A clock gate is
# clocked its gated tree's depth (about 280 ps at SS with the derates) ahead of
# its registers, so out_ready has little time left to reach the enable, and a
# hold buffer ahead of an input port's first fork delays every branch. Hold
# repair leaves both kinds of net alone and keeps the setup repair's margin.
unset_case_analysis [get_ports test_mode]
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
set held_nets [concat [gate_enable_nets] [port_trunk_nets]]
set_dont_touch $held_nets
repair_timing -hold -hold_margin 15 -setup_margin 15 -max_buffer_percent 30
unset_dont_touch $held_nets
set_case_analysis 0 [get_ports test_mode]
detailed_placement
check_placement -verbose

# Results
estimate_parasitics -placement
report_partition_clocks $views
report_port_window "at the tree stage"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
foreach corner {ss ff} {
  report_checks -path_delay min -corner $corner -group_path_count 1 -format end
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

name_port_nets
write_db build/sau_top/4_cts.odb
