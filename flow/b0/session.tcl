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

# Routing within A0's abstract
# The top is laid out around A0's abstract of the partition, whose
# obstruction on each layer covers what A0 drew there, and B0's abstract must
# lie within it (flow/b0/abstract_check.py). A net that B0 routes again can
# leave that area: in run r4 a route of B0's touched nets laid a wire of
# u_topk_array/net7072 to x = 93.372 um, past A0's 93.371, and the check
# failed. On the partition, the parts of the die outside A0's obstruction on
# each routing layer are blocked while B0 routes, and the blockages are
# removed again before the database is written. At the top, B0 keeps the
# die, and nothing is blocked.
proc block_outside_a0 {} {
  global level
  if {$level ne "head"} {
    return {}
  }
  set lef build/sau_head/views/sau_head.lef
  if {![file readable $lef]} {
    error "A0's abstract $lef missing"
  }
  set file [open $lef]
  set text [read $file]
  close $file
  if {![regexp {\n  OBS\n(.*?)\n  END\n} $text -> obs]} {
    error "$lef: no OBS"
  }
  set boxes {}
  set layer ""
  foreach line [split $obs "\n"] {
    set words [string map {";" ""} [string trim $line]]
    if {[lindex $words 0] eq "LAYER"} {
      set layer [lindex $words 1]
    } elseif {[lindex $words 0] eq "RECT" && $layer ne ""} {
      lassign [lrange $words 1 4] x1 y1 x2 y2
      if {[dict exists $boxes $layer]} {
        lassign [dict get $boxes $layer] bx1 by1 bx2 by2
        dict set boxes $layer [list [expr {min($bx1, $x1)}] [expr {min($by1, $y1)}] \
          [expr {max($bx2, $x2)}] [expr {max($by2, $y2)}]]
      } else {
        dict set boxes $layer [list $x1 $y1 $x2 $y2]
      }
    } elseif {[string trim $line] ne ""} {
      error "$lef: unparsed OBS line: [string trim $line]"
    }
  }
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set dx1 [$die xMin]
  set dy1 [$die yMin]
  set dx2 [$die xMax]
  set dy2 [$die yMax]
  set made {}
  foreach name {M1 M2 M3 M4 M5 M6} {
    if {![dict exists $boxes $name]} {
      error "$lef: no obstruction on $name"
    }
    set tech_layer [$tech findLayer $name]
    lassign [lmap value [dict get $boxes $name] {expr {round($value * $dbu)}}] x1 y1 x2 y2
    foreach strip [list [list $dx1 $dy1 $x1 $dy2] [list $x2 $dy1 $dx2 $dy2] \
                     [list $x1 $dy1 $x2 $y1] [list $x1 $y2 $x2 $dy2]] {
      lassign $strip sx1 sy1 sx2 sy2
      if {$sx2 > $sx1 && $sy2 > $sy1} {
        lappend made [odb::dbObstruction_create $block $tech_layer $sx1 $sy1 $sx2 $sy2]
        puts [format "b0 blockage %s (%.3f %.3f) (%.3f %.3f) outside A0's abstract" $name \
          [expr {$sx1 / double($dbu)}] [expr {$sy1 / double($dbu)}] [expr {$sx2 / double($dbu)}] [expr {$sy2 / double($dbu)}]]
      }
    }
  }
  return $made
}

proc unblock {obstructions} {
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
}
