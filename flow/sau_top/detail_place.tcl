# sau_top electrical repair and detailed placement

source flow/asap7_views.tcl
read_liberty build/sau_top/sau_head_ss.lib
read_db build/sau_top/3_global.odb
source flow/sau_top/settings.tcl
read_sdc $::env(TOP_SDC)

# Test inputs
# Repair leaves nets under case analysis alone, so scan_en and test_mode are
# released for the first repair to get their buffer trees. They are held again
# for timing repair, which took the released scan enable tree apart.
unset_case_analysis [get_ports {scan_en test_mode}]

# Partition scan enables
# A partition's scan_en pin carries its whole enable net, several pF, which no
# repair buffer can take. Each gets the largest buffer right beside the pin,
# and repair leaves that net alone.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
for {set h 0} {$h < 8} {incr h} {
  set box [[[$block findInst u_head$h] findITerm scan_en] getBBox]
  set x [expr {[$box xMin] / double($dbu) - 3.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  insert_buffer -buffer_cell BUFx24_ASAP7_75t_R -load_pins [get_pins u_head$h/scan_en] \
    -location [list $x $y] -buffer_name scan_en_driver$h -net_name scan_en_head$h
  set_dont_touch [get_nets -of_objects [get_pins u_head$h/scan_en]]
}

# Repair
# Every switching port gets a buffer, and long wires to the far partitions get
# repeaters. The margins leave room for the tighter transition limit of the ECO
# revision.
buffer_ports
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 20
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 20
report_design_area

# Legal placement
detailed_placement

# Second repair
# Buffers that repair put over a partition land in the nearest rows once
# legalized, which can leave a long wire on either side. One more round after
# legalization mends those nets.
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -setup_margin 20
detailed_placement
optimize_mirroring
check_placement -verbose

name_port_nets
write_db build/sau_top/3_detail.odb
