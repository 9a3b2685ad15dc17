# Timing at the macros' input pins: a report, sourced by a timing session that
# has linked a design with its parasitics and constraints.
#
# bank_pin_report FILE appends to FILE the number of input pins of every
# fakeram_256x128 and fakeram7_128x64 instance (clk aside), the worst setup and
# hold slack over them, the pins with negative slack, the pins without a check
# (named), and the worst setup and hold path in full. It returns the worst setup
# and hold slack in ns. It stops the session with an error if the design holds
# no such pin or no pin has a check, so a missing section is never read as a
# pass.

proc bank_pin_note {file text} {
  set channel [open $file a]
  puts $channel $text
  close $channel
}

proc bank_pin_slack {time} {
  if {![string is double -strict $time] || abs($time) > 1e20} {
    return none
  }
  return [format %.4f [expr {$time / 1000.0}]]
}

proc bank_pin_report {file} {
  set pins {}
  foreach cell [get_cells -hierarchical *] {
    set ref [get_property $cell ref_name]
    if {$ref ne "fakeram_256x128" && $ref ne "fakeram7_128x64"} {
      continue
    }
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set name [get_property $pin lib_pin_name]
      if {$name eq "clk"} {
        continue
      }
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    error "bank_pin_report: no macro input pin in the design"
  }

  set summary {}
  foreach {kind delay} {setup max hold min} {
    set worst ""
    set failing 0
    set untimed 0
    foreach pin $pins {
      set slack [get_property $pin [expr {$kind eq "setup" ? "slack_max" : "slack_min"}]]
      if {![string is double -strict $slack] || abs($slack) > 1e20} {
        incr untimed
        continue
      }
      if {$slack < 0} {
        incr failing
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    dict set summary $kind [list $worst $failing $untimed]
  }

  bank_pin_note $file "\n== Macro input pins =="
  bank_pin_note $file "pins               [llength $pins]"
  foreach kind {setup hold} {
    lassign [dict get $summary $kind] worst failing untimed
    bank_pin_note $file [format "%-18s %s ns, %d pins negative, %d pins without a check" \
      "$kind worst slack" [bank_pin_slack $worst] $failing $untimed]
  }
  foreach kind {setup hold} {
    lassign [dict get $summary $kind] worst failing untimed
    if {$worst eq ""} {
      error "bank_pin_report: no macro input pin has a $kind check"
    }
  }
  set listed 0
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {(![string is double -strict $slack] || abs($slack) > 1e20) && [incr listed] <= 10} {
      bank_pin_note $file "  without a setup check: [get_full_name $pin]"
    }
  }

  foreach {kind delay} {setup max hold min} {
    bank_pin_note $file "\n== Worst $kind path into a macro input pin =="
    set ends [find_timing_paths -to $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      error "bank_pin_report: no $kind path into a macro input pin"
    }
    set options {-format full_clock_expanded -fields {slew cap fanout}}
    sta::parse_report_path_options report_checks options full_clock_expanded 1
    sta::redirect_file_append_begin $file
    sta::report_path_ends $ends
    sta::redirect_file_end
  }
  return [list [bank_pin_slack [lindex [dict get $summary setup] 0]] \
               [bank_pin_slack [lindex [dict get $summary hold] 0]]]
}
