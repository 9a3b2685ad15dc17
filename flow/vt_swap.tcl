# Setup repair on a routed layout by threshold swap, RVT to LVT
#
# RVT and LVT cells share their outline and pins, so a swap needs no placement
# or routing change, only a new GDS. The resizer would estimate every net that
# it touches from placement, so the swap is done here on extracted parasitics.

proc swap_thresholds {corner margin rounds} {
  set swapped 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set candidates {}
    foreach path_end [find_timing_paths -path_delay max -corner $corner -group_path_count 2000 -endpoint_path_count 1 -slack_max $margin] {
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
          continue
        }
        set instance [get_cells -of_objects $pin]
        set master [get_property $instance ref_name]
        if {[string match *_ASAP7_75t_R $master]} {
          dict set candidates [get_full_name $instance] [string range $master 0 end-1]L
        }
      }
    }
    if {![dict size $candidates]} {
      break
    }
    dict for {name master} $candidates {
      replace_cell $name $master
    }
    set swapped [expr {$swapped + [dict size $candidates]}]
    set worst [get_property [lindex [find_timing_paths -path_delay max -corner $corner -sort_by_slack] 0] slack]
    puts [format "Round %d: %d cells to LVT, worst setup %.1f ps" $round [dict size $candidates] $worst]
  }
  puts "Threshold swap: $swapped cells"
}
