# sau_top clock trees for clk and hclk, then repair at SS and FF

source flow/sau_top/corners.tcl
read_liberty -corner ss build/sau_top/sau_head_ss.lib
read_liberty -corner ff build/sau_top/sau_head_ff.lib
read_db build/sau_top/3_detail.odb
source flow/sau_top/settings.tcl
read_sdc $::env(TOP_SDC)
source flow/sau_top/clock_balance.tcl
set views {ss build/sau_top/sau_head_ss.lib ff build/sau_top/sau_head_ff.lib}

# Tree
# The platform estimates clock wires at 51 ohm/um, while they are routed on M6
# and M7 at 12. Partition clock pins are sinks with the insertion delay of their
# view, so the builder balances the top's registers against the partitions' own
# flops.
set_wire_rc -clock -layer M6
configure_cts_characterization -max_slew 60
set cts_args {-sink_clustering_enable -sink_clustering_max_diameter 50 -distance_between_buffers 100 -root_buf BUFx24_ASAP7_75t_R
              -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}}

# A view taken from a partition without its own tree gives the delay of an
# unbuffered clock net as insertion, which would delay every top register by
# nanoseconds. The top's tree then ignores it until the partition has a tree.
if {!([info exists ::env(HEAD_TREE)] && $::env(HEAD_TREE))} {
  lappend cts_args -no_insertion_delay
}
clock_tree_synthesis {*}$cts_args

# Delay chains
# The builder spreads each delay chain between two places 330 um apart, so a
# chain crossed the die four times. Its buffers are gathered beside its load,
# which leaves one long wire for the net repair below.
set block [ord::get_db_block]
source flow/sau_top/delay_chains.tcl
gather_delay_chains

# Long clock wires
# The builder's own net repair left 250 to 400 um between buffers on the feed,
# about 185 ps a segment at SS on global-route parasitics. At 120 um the wire's
# share of each segment is small. Repeaters on clock wires are then sized up to
# the strongest buffer that shares their pins.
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

# Gated branches
# The builder puts the output stages' clock gates on the partitions' macro tree
# and gives them a delay chain as long as the registers' own, so the gated
# registers came out 450 ps behind the ungated ones at SS. Each chain keeps only
# the buffers that its sinks need to meet the partitions' registers, which are
# the pin arrival plus the view's insertion.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
trim_delay_chains ss [dict get $views ss]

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
# In run t5 the output stages' spare registers, behind their own clock gates,
# came 172 ps after the mean of the top's 3,208 registers on clk port paths at
# SS. flow/port_balance.tcl brings each group to within 20 ps of that mean;
# clock nets stand further apart here than in a partition, so a moved buffer
# may reach 120 um.
source flow/port_balance.tcl
balance_port_registers clk {clk hclk scan_en test_mode scan_in*} 20.0 3 120
estimate_parasitics -placement
report_partition_clocks $views

# Repair
# The slew margin aims at the ECO revision's 110 ps limit.
repair_design -slew_margin 27 -cap_margin 20
repair_timing -setup -setup_margin 15 -repair_tns 100

# Hold, with test_mode free so that the reset bypass of shift mode is covered
# too. The scan flops' SI checks hold in either mode, and scan_en is a constant
# in both, so it stays held. The platform bars the HB delay cells by their xp
# names.
unset_case_analysis [get_ports test_mode]
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
repair_timing -hold -hold_margin 15 -max_buffer_percent 30
set_case_analysis 0 [get_ports test_mode]
detailed_placement
check_placement -verbose

# Results
estimate_parasitics -placement
report_partition_clocks $views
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
