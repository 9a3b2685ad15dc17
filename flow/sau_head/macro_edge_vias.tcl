# Supply vias clear of the signal wires at a macro's pin edge
#
# The macro grid joins each M5 strap to the macros' horizontal M4 supply strips
# with a VIA45 at every crossing. Where a strap runs along a macro's pin edge,
# pdngen puts a single VIA45 where the strap and the strip overlap, and its M4
# pad faces, on the same track, the end of the router's M4 wire into a signal
# pin of that edge. The macros have no layout in the GDS, so the deck sees the
# pad and the wire end as two shapes: in runs h9b to h11, 74 such pairs in each
# partition stood 39 nm apart against the 40 nm horizontal M4 spacing (M4.S.2).
#
# clear_macro_edge_vias moves each such via along its strap, away from the wire
# end, until the pad clears the spacing with a margin, keeping the via's cut and
# pads inside the strap and the M4 pad inside the macro's supply strip. The via
# still joins the same strap and strip, so the grid keeps every connection. A
# via that cannot be moved so stops the stage with an error.

# M4 shapes of a net's routed wire, as {x0 y0 x1 y1}, with the wire ends'
# extensions as the database holds them (the DEF's ext value).
proc macro_edge_wire_shapes {net layer} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL" || $wire eq ""} {
    return $shapes
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set current ""
  set previous {}
  set width 0
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
        || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set current [$decoder getLayer]
      set width [$current getWidth]
      set previous {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      if {$op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y ext
      } else {
        lassign [$decoder getPoint] x y
        set ext [expr {$width / 2}]
      }
      if {[llength $previous] == 3 && [$current getName] eq $layer} {
        lassign $previous px py pext
        set half [expr {$width / 2}]
        if {$py == $y} {
          if {$px <= $x} {
            lappend shapes [list [expr {$px - $pext}] [expr {$y - $half}] [expr {$x + $ext}] [expr {$y + $half}]]
          } else {
            lappend shapes [list [expr {$x - $ext}] [expr {$y - $half}] [expr {$px + $pext}] [expr {$y + $half}]]
          }
        } else {
          set lo [expr {min($py, $y)}]
          set hi [expr {max($py, $y)}]
          set lo_ext [expr {$py < $y ? $pext : $ext}]
          set hi_ext [expr {$py < $y ? $ext : $pext}]
          lappend shapes [list [expr {$x - $half}] [expr {$lo - $lo_ext}] [expr {$x + $half}] [expr {$hi + $hi_ext}]]
        }
      }
      set previous [list $x $y $ext]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      if {[llength $previous] == 3} {
        lassign $previous px py
        foreach box [$via getBoxes] {
          set box_layer [$box getTechLayer]
          if {$box_layer ne "NULL" && [$box_layer getName] eq $layer} {
            lappend shapes [list [expr {$px + [$box xMin]}] [expr {$py + [$box yMin]}] \
                              [expr {$px + [$box xMax]}] [expr {$py + [$box yMax]}]]
          }
        }
      }
      # The path goes on in the via's other layer.
      if {[$via getTopLayer] eq $current} {
        set current [$via getBottomLayer]
      } else {
        set current [$via getTopLayer]
      }
      set width [$current getWidth]
      if {[llength $previous] == 3} {
        set previous [list [lindex $previous 0] [lindex $previous 1] [expr {$width / 2}]]
      }
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      # The router's patches (small rectangles at a point of the path) are
      # not readable through the decoder's Tcl interface, so they are counted
      # and left out; the deck at the top sees them.
      if {[$current getName] eq $layer} {
        incr ::macro_edge_patches
      }
    }
  }
  return $shapes
}

# Shapes filed by rows of 1 um in y, so that a box is compared only with the
# shapes beside it.
proc macro_edge_index {shapes} {
  set index {}
  foreach shape $shapes {
    lassign $shape x0 y0 x1 y1
    for {set row [expr {$y0 / 1000}]} {$row <= $y1 / 1000} {incr row} {
      dict lappend index $row $shape
    }
  }
  return $index
}

proc macro_edge_near {index box} {
  lassign $box x0 y0 x1 y1
  set near {}
  for {set row [expr {$y0 / 1000}]} {$row <= $y1 / 1000} {incr row} {
    if {[dict exists $index $row]} {
      lappend near {*}[dict get $index $row]
    }
  }
  return $near
}

# Horizontal gap between a shape and a box on the same track (negative where
# they overlap), or an empty string when the two do not face each other in y.
proc macro_edge_gap {shape box} {
  lassign $shape sx0 sy0 sx1 sy1
  lassign $box bx0 by0 bx1 by1
  if {$sy1 <= $by0 || $by1 <= $sy0} {
    return ""
  }
  return [expr {max($bx0 - $sx1, $sx0 - $bx1)}]
}

# A master's box in the layout's coordinates, for the orientations that a macro
# takes in a row-less placement.
proc macro_edge_place {inst x0 y0 x1 y1} {
  set bbox [$inst getBBox]
  set ox [$bbox xMin]
  set oy [$bbox yMin]
  set w [[$inst getMaster] getWidth]
  set h [[$inst getMaster] getHeight]
  switch [$inst getOrient] {
    R0 { return [list [expr {$ox + $x0}] [expr {$oy + $y0}] [expr {$ox + $x1}] [expr {$oy + $y1}]] }
    MX { return [list [expr {$ox + $x0}] [expr {$oy + $h - $y1}] [expr {$ox + $x1}] [expr {$oy + $h - $y0}]] }
    MY { return [list [expr {$ox + $w - $x1}] [expr {$oy + $y0}] [expr {$ox + $w - $x0}] [expr {$oy + $y1}]] }
    R180 { return [list [expr {$ox + $w - $x1}] [expr {$oy + $h - $y1}] [expr {$ox + $w - $x0}] [expr {$oy + $h - $y0}]] }
    default { error "Macro edge vias: [$inst getName] has orientation [$inst getOrient]" }
  }
}

proc clear_macro_edge_vias {min_space margin} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set space [expr {round($min_space * $dbu / 1000.0)}]
  set extra [expr {round($margin * $dbu / 1000.0)}]
  set m4 [[ord::get_db_tech] findLayer M4]
  set m5 [[ord::get_db_tech] findLayer M5]

  # Macro supply strips on M4 and the signal wires into the macros
  set strips {}
  set signal {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq $m4} {
              lappend strips [macro_edge_place $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
          }
        }
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set signal [$net getName] $net
      }
    }
  }
  set wires {}
  set ::macro_edge_patches 0
  dict for {name net} $signal {
    lappend wires {*}[macro_edge_wire_shapes $net M4]
  }
  puts "Macro edge vias: [llength $strips] macro supply strips on M4, [llength $wires] M4 signal shapes on [dict size $signal] macro nets (M4 patches not read: $::macro_edge_patches)"
  set wire_index [macro_edge_index $wires]
  set strip_index [macro_edge_index $strips]

  # Supply vias whose M4 pad faces a signal wire closer than the spacing
  set moves {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      set straps {}
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [$sbox getTechLayer] eq $m5} {
          lappend straps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
      }
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getTechVia]
        if {$via eq "NULL" || [$via getBottomLayer] ne $m4} {
          continue
        }
        lassign [$sbox getViaXY] vx vy
        set pads {}
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL"} {
            dict lappend pads [$layer getName] [list [expr {$vx + [$box xMin]}] [expr {$vy + [$box yMin]}] \
                                                    [expr {$vx + [$box xMax]}] [expr {$vy + [$box yMax]}]]
          }
        }
        set pad [lindex [dict get $pads M4] 0]
        # Only vias onto a macro's strip: elsewhere the router sees both shapes.
        set on_strip 0
        foreach strip [macro_edge_near $strip_index $pad] {
          set gap [macro_edge_gap $strip $pad]
          if {$gap ne "" && $gap < 0} {
            set on_strip 1
          }
        }
        if {!$on_strip} {
          continue
        }
        set shift 0
        foreach shape [macro_edge_near $wire_index $pad] {
          set gap [macro_edge_gap $shape $pad]
          if {$gap eq "" || $gap >= $space} {
            continue
          }
          # Move away from the wire: east when the wire ends west of the pad.
          set need [expr {$space - $gap + $extra}]
          if {[lindex $shape 0] < [lindex $pad 0]} {
            set shift [expr {max($shift, $need)}]
          } else {
            set shift [expr {min($shift, -$need)}]
          }
        }
        if {$shift != 0} {
          lappend moves [list $sbox $swire $via $vx $vy $shift $pads $straps]
        }
      }
    }
  }

  # Move each via, with its pads kept inside its strap and its strip
  set moved 0
  foreach move $moves {
    lassign $move sbox swire via vx vy shift pads straps
    set nx [expr {$vx + $shift}]
    set inside_strap 0
    set inside_strip 0
    foreach {layer boxes} $pads {
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set x0 [expr {$x0 + $shift}]
        set x1 [expr {$x1 + $shift}]
        if {$layer eq "M5"} {
          foreach strap $straps {
            lassign $strap sx0 sy0 sx1 sy1
            if {$x0 >= $sx0 && $x1 <= $sx1 && $y0 >= $sy0 && $y1 <= $sy1} {
              set inside_strap 1
            }
          }
        } elseif {$layer eq "M4"} {
          foreach strip [macro_edge_near $strip_index [list $x0 $y0 $x1 $y1]] {
            lassign $strip sx0 sy0 sx1 sy1
            if {$x0 >= $sx0 && $x1 <= $sx1 && $y0 >= $sy0 && $y1 <= $sy1} {
              set inside_strip 1
            }
          }
          foreach shape [macro_edge_near $wire_index [list $x0 $y0 $x1 $y1]] {
            set gap [macro_edge_gap $shape [list $x0 $y0 $x1 $y1]]
            if {$gap ne "" && $gap < $space} {
              error "Macro edge vias: the via at ([expr {$vx / double($dbu)}], [expr {$vy / double($dbu)}]) still faces a signal wire [expr {$gap * 1000.0 / $dbu}] nm away after a move of [expr {$shift * 1000.0 / $dbu}] nm"
            }
          }
        }
      }
    }
    if {!$inside_strap || !$inside_strip} {
      error "Macro edge vias: the via at ([expr {$vx / double($dbu)}], [expr {$vy / double($dbu)}]) cannot move [expr {$shift * 1000.0 / $dbu}] nm and stay inside its strap and strip"
    }
    set shape_type [$sbox getWireShapeType]
    odb::dbSBox_destroy $sbox
    odb::dbSBox_create $swire $via $nx $vy $shape_type
    incr moved
  }
  puts "Macro edge vias: moved $moved supply vias to clear [expr {$min_space}] nm of M4 spacing by [expr {$margin}] nm"
  return $moved
}
