# Revision B0 legalization by shifting within rows
#
# The placer's legalizer puts each cell that overlaps another on the nearest
# free sites that it finds and, with the rest of the design locked, that can be
# far: on h12, in rows where about 90% of the width is used, it took two OR4x2
# cells 16 and 18 um from their drivers. Here each edited cell (added or
# resized) takes the place, within 40 sites and 3 rows of where the ECO put it,
# that costs the least movement in all: the cell's own distance plus the
# distances by which its neighbours in that row are pushed aside, left and
# right, into the free sites next to them. Macros, clock-tree cells, fixed or
# locked cells and cells without logic (taps) do not move, and no cell leaves
# its row segment. The search looks within 40 sites and 3 rows first, then
# within 150 sites and 12 rows, then 400 sites and 40 rows (a buffer that the
# ECO put over a macro or its halo has no row near it), the widest cells first.
# A cell that finds no place is left where it is for the placer's legalizer,
# which the caller runs afterwards.

# Cells in each row segment, as {xmin xmax movable name}, sorted by xmin.
# seg_rows is a list of {origin_x end_x y height orient}.
proc shift_rows {block skip movable_proc} {
  upvar seg_rows seg_rows
  upvar seg_cells seg_cells
  set seg_rows {}
  set by_y {}
  set index 0
  foreach row [$block getRows] {
    lassign [$row getOrigin] ox oy
    set site [$row getSite]
    set sw [$site getWidth]
    set step [expr {[$row getSpacing] > 0 ? [$row getSpacing] : $sw}]
    set end [expr {$ox + [$row getSiteCount] * $step}]
    lappend seg_rows [list $ox $end $oy [$site getHeight] [$row getOrient] $sw]
    dict lappend by_y $oy $index
    set seg_cells($index) {}
    incr index
  }
  set height [lindex $seg_rows 0 3]
  set base [lindex $seg_rows 0 2]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
      continue
    }
    if {[dict exists $skip [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [$box xMin]
    set x1 [$box xMax]
    set movable [$movable_proc $inst]
    # Each row whose band the cell covers; a macro covers many
    for {set y [expr {[$box yMin] - (([$box yMin] - $base) % $height)}]} {$y < [$box yMax]} {incr y $height} {
      if {![dict exists $by_y $y]} {
        continue
      }
      foreach i [dict get $by_y $y] {
        lassign [lindex $seg_rows $i] ox end
        if {$x1 > $ox && $x0 < $end} {
          lappend seg_cells($i) [list $x0 $x1 $movable [$inst getName]]
        }
      }
    }
  }
  foreach i [array names seg_cells] {
    set seg_cells($i) [lsort -integer -index 0 $seg_cells($i)]
  }
  return $by_y
}

# Cost and pushes of putting a cell of width w at x in segment i, or "" if it does not fit
proc shift_try {cells ox end x w} {
  set pushes {}
  set cost 0
  set centre [expr {2 * $x + $w}]
  set left {}
  set right {}
  foreach cell $cells {
    lassign $cell a b
    if {$a + $b <= $centre} {
      lappend left $cell
    } else {
      lappend right $cell
    }
  }
  set limit $x
  foreach cell [lreverse $left] {
    lassign $cell a b movable name
    if {$b <= $limit} {
      break
    }
    if {!$movable} {
      return ""
    }
    set new [expr {$limit - ($b - $a)}]
    if {$new < $ox} {
      return ""
    }
    incr cost [expr {$a - $new}]
    lappend pushes $name $new
    set limit $new
  }
  set limit [expr {$x + $w}]
  foreach cell $right {
    lassign $cell a b movable name
    if {$a >= $limit} {
      break
    }
    if {!$movable} {
      return ""
    }
    set new $limit
    if {$new + ($b - $a) > $end} {
      return ""
    }
    incr cost [expr {$new - $a}]
    lappend pushes $name $new
    set limit [expr {$new + ($b - $a)}]
  }
  return [list $cost $pushes]
}

# Best place for a cell of width w whose ECO place is x0 y0, within the window, or ""
proc shift_search {x0 y0 w site_window row_window} {
  upvar seg_rows seg_rows
  upvar seg_cells seg_cells
  set best ""
  foreach i [array names seg_cells] {
    lassign [lindex $seg_rows $i] ox end oy height orient sw
    set dy [expr {abs($oy - $y0)}]
    if {$dy > $row_window * $height || $end - $ox < $w} {
      continue
    }
    set k0 [expr {int(round(double($x0 - $ox) / $sw))}]
    set kmin [expr {max($k0 - $site_window, 0)}]
    set kmax [expr {min($k0 + $site_window, ($end - $ox - $w) / $sw)}]
    for {set k $kmin} {$k <= $kmax} {incr k} {
      set x [expr {$ox + $k * $sw}]
      set own [expr {abs($x - $x0) + $dy}]
      if {$best ne "" && $own >= [lindex $best 0]} {
        continue
      }
      set try [shift_try $seg_cells($i) $ox $end $x $w]
      if {$try eq ""} {
        continue
      }
      set cost [expr {$own + [lindex $try 0]}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $i $x [lindex $try 1]]
      }
    }
  }
  return $best
}

# Legalize the cells named in edited; returns the names left for the placer
proc shift_legalize {block edited movable_proc} {
  set skip {}
  set widths {}
  foreach name $edited {
    dict set skip $name 1
    lappend widths [list $name [[[$block findInst $name] getMaster] getWidth]]
  }
  set by_y [shift_rows $block $skip $movable_proc]
  set dbu [$block getDbUnitsPerMicron]
  set left_over {}
  foreach item [lsort -integer -decreasing -index 1 $widths] {
    lassign $item name w
    set inst [$block findInst $name]
    lassign [$inst getLocation] x0 y0
    set best ""
    foreach {site_window row_window} {40 3 150 12 400 40} {
      set best [shift_search $x0 $y0 $w $site_window $row_window]
      if {$best ne ""} {
        break
      }
    }
    if {$best eq ""} {
      puts [format "shift_legalize %s at (%.3f, %.3f): no place, left for the placer" $name \
        [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
      lappend left_over $name
      continue
    }
    lassign $best cost i x pushes
    lassign [lindex $seg_rows $i] ox end oy height orient
    puts [format "shift_legalize %s (%.3f, %.3f) -> (%.3f, %.3f), %d cells pushed, %.3f um in all" $name \
      [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x / double($dbu)}] \
      [expr {$oy / double($dbu)}] [expr {[llength $pushes] / 2}] [expr {$cost / double($dbu)}]]
    $inst setOrient $orient
    $inst setLocation $x $oy
    set moved [dict create {*}$pushes]
    set cells {}
    foreach cell $seg_cells($i) {
      lassign $cell a b movable cname
      if {[dict exists $moved $cname]} {
        set new [dict get $moved $cname]
        set other [$block findInst $cname]
        $other setLocation $new [lindex [$other getLocation] 1]
        set cell [list $new [expr {$new + $b - $a}] $movable $cname]
      }
      lappend cells $cell
    }
    lappend cells [list $x [expr {$x + $w}] 1 $name]
    set seg_cells($i) [lsort -integer -index 0 $cells]
  }
  return $left_over
}
