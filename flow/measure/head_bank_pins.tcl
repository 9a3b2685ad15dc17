# Timing at the macro input pins of one partition, in the func mode, at one
# corner a session (a report; make bank-pins runs SS and FF)
#
# BANK_CORNER is SS, FF or TT. BANK_SDC lists the constraint files, read in
# order (default: the func mode's). BANK_NETLIST and BANK_SPEF default to the
# partition's hand-off views; a %s in BANK_SPEF stands for the view name.
# BANK_OUT is the report file.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner [setting BANK_CORNER SS]
if {![dict exists {SS slow FF fast TT typical} $corner]} {
  error "BANK_CORNER must be SS, FF or TT, not $corner"
}
set view [dict get {SS slow FF fast TT typical} $corner]
set netlist [setting BANK_NETLIST build/sau_head/views/sau_head.v]
set spef [string map [list %s $view] [setting BANK_SPEF build/sau_head/views/sau_head_%s.spef]]
set sdc_files [setting BANK_SDC constraints/sau_head_func.sdc]
set report [setting BANK_OUT build/sau_head/reports/bank_pins_$corner.rpt]

foreach file [concat [list $netlist $spef] $sdc_files] {
  if {![file isfile $file] || [file size $file] == 0} {
    error "missing or empty input: $file"
  }
}
file mkdir [file dirname $report]
file delete -force $report

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_msg 1212
foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_128x64.lib

read_verilog $netlist
link_design sau_head
read_spef $spef
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    set_propagated_clock $clock
  }
}

source flow/measure/bank_pins.tcl
bank_pin_note $report "Macro input pins of sau_head, func mode, corner $corner"
bank_pin_note $report "netlist      $netlist"
bank_pin_note $report "SPEF         $spef"
bank_pin_note $report "constraints  [join $sdc_files {, }]"
bank_pin_report $report
puts "bank pins: report in $report"
