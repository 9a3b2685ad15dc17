# Transition repair on extracted parasitics, for the repair stages on a routed layout
#
# repair_design times every net it changes from its own wire estimate, and a
# routed database read with SPEF has none, so it misses nets that the router
# detoured. These procedures size drivers against the extracted wires instead.

# Pins whose transition is over the SDC's limit at one corner
proc slew_failures {corner} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -corner $corner -max_count 1000000
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[string match "*VIOLATED*" $line]} {
      dict set pins [lindex $line 0] [lindex $line 2]
    }
  }
  return $pins
}

# Drivers that repair_design leaves over the limit
# The resizer skips nets that the timer holds constant (tie cells through kept
# hierarchy) and never sizes scan flops, which are kept out of its cell list.
# Such drivers are sized here, one drive strength at a time until the net
# passes, and a buffer goes after a driver that has no larger size left. The
# prefix names the new buffers and the log lines.
proc upsize_slow_drivers {corner prefix} {
  set drivers {}
  dict for {pin slew} [slew_failures $corner] {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name $driver] $net
    }
  }
  dict for {driver net} $drivers {
    set inst [get_cells -of_objects [get_pins $driver]]
    set cell [get_property $inst ref_name]
    if {![regexp {^(.+)x([0-9p]+)(f?)(_ASAP7_75t_[RLS]+)$} $cell -> function drive flavour suffix]
        || [string match ICG* $function] || [is_clock_net $net]} {
      continue
    }
    set sizes {}
    foreach lib_cell [get_lib_cells -quiet */${function}x*$suffix] {
      set name [get_name $lib_cell]
      if {[regexp "^${function}x(\[0-9\]+)f?$suffix\$" $name -> strength] && $strength > [string map {p .} $drive]} {
        lappend sizes [list $strength $name]
      }
    }
    foreach size [lsort -index 0 -real -unique $sizes] {
      replace_cell $inst [lindex $size 1]
      if {![dict exists [slew_failures $corner] $driver] && ![net_over_limit $net $corner]} {
        break
      }
    }
    # The database appends a number that makes each name unique
    if {[net_over_limit $net $corner]} {
      insert_buffer -net $net -buffer_cell BUFx12f_ASAP7_75t_R -buffer_name ${prefix}_slew_buffer -net_name ${prefix}_slew_net
    }
    puts "${prefix}_upsize $driver $cell -> [get_property $inst ref_name]"
  }
}

# Long nets over the limit
# On M2 and M3 a 40 um net has about 5 kohm of wire, so its far pins stay slow
# behind any driver. Such a net gets a buffer halfway between its driver and
# the middle of its loads; sizing is left for the short nets.
proc buffer_long_nets {corner prefix min_length} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  dict for {pin slew} [slew_failures $corner] {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {$net ne "" && ![is_clock_net $net]} {
      dict set nets [get_full_name $net] 1
    }
  }
  set buffered 0
  foreach name [dict keys $nets] {
    set net [sta::sta_to_db_net [get_nets $name]]
    if {$net eq "NULL"} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        continue
      }
      if {[$iterm isOutputSignal]} {
        set driver [list $x $y]
      } else {
        lappend loads [list $x $y]
      }
    }
    if {$driver eq "" || ![llength $loads]} {
      continue
    }
    set load_x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / double([llength $loads])}]
    set load_y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / double([llength $loads])}]
    set length [expr {(abs($load_x - [lindex $driver 0]) + abs($load_y - [lindex $driver 1])) / $dbu}]
    if {$length < $min_length} {
      continue
    }
    set x [expr {([lindex $driver 0] + $load_x) / 2.0 / $dbu}]
    set y [expr {([lindex $driver 1] + $load_y) / 2.0 / $dbu}]
    insert_buffer -net [get_nets $name] -buffer_cell BUFx6f_ASAP7_75t_R -location [list $x $y] \
      -buffer_name ${prefix}_long_buffer -net_name ${prefix}_long_net
    puts [format "%s_long_buffer %s: %.1f um from driver to loads, buffer at (%.1f, %.1f)" $prefix $name $length $x $y]
    incr buffered
  }
  puts "$prefix: $buffered long nets buffered"
}

proc net_over_limit {net corner} {
  set failures [slew_failures $corner]
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[dict exists $failures [get_full_name $pin]]} {
      return 1
    }
  }
  return 0
}

# The timer's clock network, because a name lookup misses tree nets whose names carry an escaped divider (u_gather's gated clock)
proc is_clock_net {net} {
  set db_net [sta::sta_to_db_net $net]
  return [expr {$db_net ne "NULL" && $db_net in [sta::find_all_clk_nets]}]
}

# Clock pins over the limit
# The clock tree's long wire buffers and the ICGx1 gates leave some clock pins
# slow once routed. Every slow net's driver is sized up first, upstream and
# downstream alike, so that a net which a faster input already cures is left
# alone. A net that its largest driver cannot carry then gets a repeater of the
# driver's size halfway to its slow loads. The tree's other branches keep
# their wires.
proc repair_clock_slew {corner prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set repeaters {}
  foreach step {size repeat} {
    set nets {}
    dict for {pin slew} [slew_failures $corner] {
      set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
      if {$net ne "" && [is_clock_net $net]} {
        dict set nets [get_full_name $net] 1
      }
    }
    foreach name [dict keys $nets] {
      set net [get_nets $name]
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1 || ![net_over_limit $net $corner]} {
        continue
      }
      set inst [get_cells -of_objects $driver]
      set cell [get_property $inst ref_name]
      if {![regexp {^(.+)x([0-9]+)(f?)(_ASAP7_75t_[RLS]+)$} $cell -> function drive flavour suffix]} {
        continue
      }
      set before [worst_pin_slew $net]
      if {$step eq "size"} {
        set sizes {}
        foreach lib_cell [get_lib_cells -quiet */${function}x*$suffix] {
          set lib_name [get_name $lib_cell]
          if {[regexp "^${function}x(\[0-9\]+)(f?)$suffix\$" $lib_name -> strength] && $strength > $drive} {
            lappend sizes [list $strength $lib_name]
          }
        }
        foreach size [lsort -index 0 -integer -unique $sizes] {
          replace_cell $inst [lindex $size 1]
          if {![net_over_limit $net $corner]} {
            break
          }
        }
        # A net whose largest driver gains under 10% is wire-limited
        if {[net_over_limit $net $corner] && [worst_pin_slew $net] > 0.9 * $before} {
          replace_cell $inst $cell
        }
        puts [format "%s_clock_size %s %s %.1f ps -> %s %.1f ps" $prefix $name [get_full_name $inst] $before [get_property $inst ref_name] [worst_pin_slew $net]]
        continue
      }
      if {$function ne "BUF"} {
        continue
      }
      set failures [slew_failures $corner]
      set slow {}
      set xs {}
      set ys {}
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        if {[dict exists $failures [get_full_name $pin]]} {
          lappend slow $pin
          lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
          lappend xs $x
          lappend ys $y
        }
      }
      lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
      set x [expr {($driver_x + [tcl::mathop::+ {*}$xs] / double([llength $xs])) / 2.0 / $dbu}]
      set y [expr {($driver_y + [tcl::mathop::+ {*}$ys] / double([llength $ys])) / 2.0 / $dbu}]
      set repeater [insert_buffer -net $net -load_pins $slow -buffer_cell $cell -location [list $x $y] \
        -buffer_name ${prefix}_clock_repeater -net_name ${prefix}_clock_net]
      puts [format "%s_clock_repeater %s %s %.1f ps, repeater at (%.1f, %.1f) for %d loads" $prefix $name $cell $before $x $y [llength $slow]]
    }
  }
}

proc worst_pin_slew {net} {
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    foreach transition {rise fall} {
      set slew [get_property $pin slew_max_$transition]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# New nets before the ECO route
# A net that a repair adds has no extracted wire, so the timer would see only
# its pins. It is given the wire capacitance of its half-perimeter on the
# lower routing layers, which keeps hold repair from trusting a bare net.
proc estimate_new_nets {nets} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach net $nets {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] < 2} {
      continue
    }
    set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    set_load [expr {0.18 * $length}] [get_nets [$net getName]]
  }
}

# Long nets left by legalization
# A repair buffer that the legalizer moved away from its planned point can end
# beside one load and still drive the rest over a long wire (h10: 40 um, 165 ps
# at SS). Each such net gets one more buffer halfway to its far loads.
proc split_far_loads {nets prefix max_length} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set loads {}
    set farthest 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}]
      lappend loads [list $iterm $x $y $distance]
      set farthest [expr {max($farthest, $distance)}]
    }
    if {$farthest <= $max_length} {
      continue
    }
    set far {}
    set xs {}
    set ys {}
    foreach load $loads {
      lassign $load iterm x y distance
      if {$distance > $farthest / 2.0} {
        lappend far [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        lappend xs $x
        lappend ys $y
      }
    }
    set x [expr {($driver_x + [tcl::mathop::+ {*}$xs] / double([llength $xs])) / 2.0 / $dbu}]
    set y [expr {($driver_y + [tcl::mathop::+ {*}$ys] / double([llength $ys])) / 2.0 / $dbu}]
    set cell BUFx6f_ASAP7_75t_R
    if {[is_clock_net [get_nets [$net getName]]]} {
      set cell [[[$driver getInst] getMaster] getName]
    }
    insert_buffer -net [get_nets [$net getName]] -load_pins $far -buffer_cell $cell -location [list $x $y] \
      -buffer_name ${prefix}_far_buffer -net_name ${prefix}_far_net
    puts [format "%s_far_buffer %s: %.1f um to the farthest load, %d loads moved to a buffer at (%.1f, %.1f)" \
      $prefix [$net getName] $farthest [llength $far] $x $y]
    incr split
  }
  puts "$prefix: $split nets split after legalization"
  return $split
}
