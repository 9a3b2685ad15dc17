# Timing session on a routed database of either level, for the B0 stages
#
# B0_LEVEL (head or top) and B0_DB name what is read. At the top, B0_HEAD_VIEWS
# holds the partition's Liberty by corner (sau_head_ss.lib, sau_head_ff.lib).

set level $::env(B0_LEVEL)
if {$level eq "head"} {
  set corners {slow fast}
  source flow/asap7_corners.tcl
  set corner_tags {slow SS fast FF}
} elseif {$level eq "top"} {
  set ::env(TOP_CORNERS) "ss ff"
  source flow/sau_top/corners.tcl
  set corner_tags {ss SS ff FF}
  foreach corner $corners {
    read_liberty -corner $corner $::env(B0_HEAD_VIEWS)/sau_head_$corner.lib
  }
} else {
  error "B0_LEVEL must be head or top, not $level"
}
read_db $::env(B0_DB)
if {$level eq "head"} {
  source flow/asap7_settings.tcl
} else {
  source flow/sau_top/settings.tcl
}
set_thread_count [expr {[info exists ::env(B0_THREADS)] ? $::env(B0_THREADS) : 4}]

# A SPEF path with %s for the corner's name, or one file for every corner
proc read_parasitics {pattern} {
  global corners
  foreach corner $corners {
    read_spef -corner $corner [format $pattern $corner]
  }
}

# One mode at a time, with the B0 margins on top of its A0 constraints
proc read_mode {mode} {
  global level
  set ::clock_tree_built 1
  read_sdc constraints/sau_${level}_$mode.sdc
  read_sdc flow/b0/margins.sdc
}

# Endpoints whose hold slack is negative at one corner
proc hold_failures {corner} {
  set ends [find_timing_paths -path_delay min -corner $corner -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0]
  set pins {}
  foreach end $ends {
    dict set pins [get_full_name [get_property $end endpoint]] [get_property $end slack]
  }
  return $pins
}

# Transition repair on extracted wires, as A0's repair stage does it
source flow/slew_repair.tcl

# The A0 levels' routing layers, as their global route set them
proc routing_layers {} {
  global level
  if {$level eq "head"} {
    set_routing_layers -signal M2-M6 -clock M4-M6
    set_global_routing_layer_adjustment M2-M6 0.25
  } else {
    set_routing_layers -signal M2-M7 -clock M6-M7
    set_global_routing_layer_adjustment M2-M7 0.25
  }
}

# Markers in a detailed route's report, which the router leaves empty on a clean route
proc routing_markers {report} {
  if {![file readable $report]} {
    error "routing report $report missing"
  }
  set file [open $report]
  set text [read $file]
  close $file
  return [regexp -all -line {^violation type:} $text]
}
