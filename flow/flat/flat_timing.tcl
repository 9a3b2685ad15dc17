# Flat timing of sau_top with its eight partitions, one corner and one mode a session

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# Run and inputs
# One corner a session, because with several loaded a view's delays mix.
set corner [setting FLAT_CORNER SS]
set mode [setting FLAT_MODE func]
if {![dict exists {SS slow FF fast TT typical} $corner]} {
  error "FLAT_CORNER must be SS, FF or TT, not $corner"
}
set view [dict get {SS slow FF fast TT typical} $corner]

# FLAT_TRIAL=1 times the top without its parasitics, for a top that is not yet
# extracted. Its reports go to their own folder and are never summarized.
set trial [expr {[setting FLAT_TRIAL 0] ne "0"}]
set out_dir [setting FLAT_OUT [expr {$trial ? "build/flat/trial" : "build/flat"}]]
set report $out_dir/${mode}_$corner.rpt

# A %s in a SPEF name stands for the view (slow, fast or typical), and in a
# constraint file's name for the mode. FLAT_SDC lists files read in order, so
# B0's margins follow the mode's own constraints.
set top_netlist [setting TOP_NETLIST build/sau_top/6_final.v]
set top_spef [string map [list %s $view] [setting TOP_SPEF build/sau_top/6_final.spef]]
set head_netlist [setting HEAD_NETLIST build/sau_head/views/sau_head.v]
set head_spef [string map [list %s $view] [setting HEAD_SPEF build/sau_head/views/sau_head_%s.spef]]
set sdc_files [string map [list %s $mode] [setting FLAT_SDC constraints/sau_top_%s.sdc]]

set inputs [concat [list $top_netlist $head_netlist $head_spef] $sdc_files]
if {!$trial} {
  lappend inputs $top_spef
}
set missing {}
foreach file $inputs {
  if {![file isfile $file] || [file size $file] == 0} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  error "missing or empty input: [join $missing {, }]"
}

file mkdir $out_dir
file delete -force $report
set started [clock seconds]

proc step {name} {
  puts "[format %4d [expr {[clock seconds] - $::started}]] s  $name"
}

proc note {text} {
  set channel [open $::report a]
  puts $channel $text
  close $channel
}

note "Flat timing of sau_top, mode $mode, corner $corner[expr {$trial ? ", TRIAL WITHOUT TOP PARASITICS" : ""}]"
note "top netlist    $top_netlist"
note "top SPEF       [expr {$trial ? "none (trial)" : $top_spef}]"
note "head netlist   $head_netlist"
note "head SPEF      $head_spef"
note "constraints    [join $sdc_files {, }]"

step liberty

# Liberty
# The ICG cells' falling CLK to GCLK arc carries a when condition that OpenSTA
# does not resolve with SE held by case analysis, so in shift mode no rising
# edge passes a clock gate and the registers behind it go untimed. A run-time
# copy of each sequential library drops that condition. The gate's own enable
# checks are kept.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set patched_dir $out_dir/liberty
file mkdir $patched_dir
# The kit's SIMPLE libraries have a timing group on an output port (STA-1212).
suppress_msg 1212

foreach vt {RVT LVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib.gz
  }

  set stock $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  set channel [open $stock]
  set text [read $channel]
  close $channel
  set dropped [regsub -all {\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text "" text]
  if {$dropped == 0} {
    error "no ICG arc condition found in $stock"
  }
  set copy $patched_dir/${mode}_[file tail $stock]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  read_liberty $copy
}

# Memories, typical view only
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeram7_128x64.lib

step netlists

# Netlists
# The partition is read as its netlist, never as its Liberty view, so that
# u_head0 to u_head7 link as modules and their paths are timed cell by cell.
read_verilog $head_netlist
read_verilog $top_netlist
link_design -no_black_boxes sau_top

set partitions [get_cells -filter "ref_name == sau_head" *]
if {[llength $partitions] == 0} {
  error "no sau_head instance in $top_netlist"
}
foreach partition $partitions {
  if {![get_property $partition is_hierarchical]} {
    error "[get_full_name $partition] is linked as a cell, not as the sau_head module"
  }
}
set partition_names [lsort [lmap partition $partitions {get_full_name $partition}]]
note "partitions     $partition_names"

step parasitics

# Parasitics
# The top is read first. Each partition's port nets are then joined onto the
# top's nets at the partition pins, which a later read of the top would drop.
# A name that the reader cannot find leaves a net short of its parasitics, so
# every warning is counted.
set spef_warnings {}
proc read_parasitics {args} {
  sta::redirect_string_begin
  set failed [catch {read_spef {*}$args} message]
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {[string match Warning* $line]} {
      lappend ::spef_warnings $line
    }
  }
  puts -nonewline $text
  if {$failed} {
    error $message
  }
}

if {!$trial} {
  read_parasitics $top_spef
}
foreach name $partition_names {
  read_parasitics -path $name $head_spef
  step "parasitics of $name"
}

step constraints

# Constraints
# The SDC's drivers and loads act on the top's ports only. The mean clock
# arrival behind its port budgets now counts the partitions' registers too.
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}

# The SDC's helper has propagated every clock by now. Setting them again
# would throw away the whole timing update, so only a missed one is set.
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    set_propagated_clock $clock
  }
}

proc in_ns {time} {
  if {$time eq "INF" || $time eq "-INF" || abs($time) > 1e20} {
    return none
  }
  return [format %.4f [expr {$time == 0 ? 0.0 : $time / 1000.0}]]
}

proc report_ends {title ends} {
  note "\n== $title =="
  if {[llength $ends] == 0} {
    note "No paths."
    return
  }
  set options {-format full_clock_expanded -fields {hier slew cap fanout}}
  sta::parse_report_path_options report_checks options full_clock_expanded 1
  sta::redirect_file_append_begin $::report
  sta::report_path_ends $ends
  sta::redirect_file_end
}

step slack

# Whole design
set setup_worst [in_ns [worst_slack -max]]
set setup_total [in_ns [total_negative_slack -max]]
set hold_worst [in_ns [worst_slack -min]]
set hold_total [in_ns [total_negative_slack -min]]
note "\n== Slack summary (ns) =="
note "setup worst slack  $setup_worst"
note "setup TNS          $setup_total"
note "hold worst slack   $hold_worst"
note "hold TNS           $hold_total"

report_ends "Worst setup paths" [find_timing_paths -path_delay max -group_path_count 3 -sort_by_slack]
report_ends "Worst hold paths" [find_timing_paths -path_delay min -group_path_count 3 -sort_by_slack]

step annotation

# Annotation
# Drivers with no load (unused memory outputs, dummy clock loads, unread
# ports) have no parasitics and are not counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [sta::redirect_string_end] \n]
if {![regexp {Found (\d+) unannotated drivers} [lindex $annotation 0] -> listed]} {
  error "unreadable parasitic annotation report"
}
set unannotated {}
foreach line [lrange $annotation 1 end] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  if {[string match "Found * partially unannotated drivers." $name]} {
    regexp {Found (\d+)} $name -> partial
    break
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "unannotated driver $name not found in the netlist"
  }
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {$other ne $pin && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      lappend unannotated $name
      break
    }
  }
  $iterator finish
}
if {![info exists partial]} {
  error "unreadable parasitic annotation report"
}
note "\n== Parasitic annotation ==\n$listed drivers without parasitics, [llength $unannotated] of them with loads"
foreach name [lrange $unannotated 0 19] {
  note "  $name"
}
note "$partial partially annotated drivers\n[llength $spef_warnings] warnings while reading SPEF"
foreach line [lrange $spef_warnings 0 19] {
  note "  $line"
}

step unclocked

# Unclocked registers
sta::redirect_string_begin
check_setup -verbose -no_clock
set unclocked_text [sta::redirect_string_end]
set unclocked 0
if {[string trim $unclocked_text] ne "" && ![regexp {(\d+) unclocked register} $unclocked_text -> unclocked]} {
  error "unreadable unclocked register check: $unclocked_text"
}
note "\n== Unclocked registers ==\n$unclocked unclocked register and latch pins\n$unclocked_text"

step boundary

# Paths across the partition boundary
# Paths into the partitions are found through their input pins and paths out
# of them through their output pins, each search giving setup and hold. A path
# from one partition to another is in both.
proc worst_of {ends} {
  if {[llength $ends] == 0} {
    return none
  }
  return [in_ns [get_property [lindex $ends 0] slack]]
}

set boundary {}
foreach {class direction} {into input out_of output} {
  set pins [get_pins -filter "direction == $direction" [lmap name $partition_names {format %s/* $name}]]
  note "\n== Partition $direction pins ==\n[llength $pins] pins on [llength $partition_names] partitions"
  set ends [find_timing_paths -through $pins -path_delay min_max -group_path_count 3 -endpoint_path_count 1 \
              -sort_by_slack]
  foreach {check side} {setup max hold min} {
    set listed {}
    foreach end $ends {
      if {[$end min_max] eq $side} {
        lappend listed $end
      }
    }
    dict set boundary ${check}_$class [worst_of $listed]
    report_ends "Worst $check paths [string map {_ " "} $class] the partitions" [lrange $listed 0 2]
  }
  step "paths [string map {_ " "} $class] the partitions"
}

step "macro pins"

# Macro input pins
# Every bank and row-state macro of the eight partitions, with the macros' 10%
# on their checks. The whole-design slack above already counts these pins; this
# section names their worst paths. The run script copies the procedure beside
# this script.
set bank_script [file join [file dirname [info script]] bank_pins.tcl]
if {![file exists $bank_script]} {
  set bank_script flow/measure/bank_pins.tcl
}
source $bank_script
lassign [bank_pin_report $report] bank_setup bank_hold

step done

# Machine-readable summary
set seconds [expr {[clock seconds] - $started}]
set summary [list FLAT mode=$mode corner=$corner trial=$trial \
  setup_ws=$setup_worst setup_tns=$setup_total hold_ws=$hold_worst hold_tns=$hold_total]
dict for {key value} $boundary {
  lappend summary $key=$value
}
lappend summary bank_setup=$bank_setup bank_hold=$bank_hold
lappend summary unannotated=[llength $unannotated] partial=$partial spef_warnings=[llength $spef_warnings] \
  unclocked=$unclocked partitions=[llength $partition_names] seconds=$seconds
note "\n== Summary ==\n[join $summary]"
puts [join $summary]
