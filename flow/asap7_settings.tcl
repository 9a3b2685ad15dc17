# Session settings once the design is linked

set_thread_count 8
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Cells kept out of repair
# DFFHQx4 has no scan twin, and scan flops and clock gates come only from our own scripts.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* SDF* ICG*}

# Port net names
# A buffer that repair puts between a driver and an output port leaves the old
# net with the port's name and gives the port a new net. In a netlist written
# from such a database, the internal net and the port share one name, so the
# two drivers short (seen as a doubly driven scan_out[1] in a placed partition).
# Before each database is written, the net on a port takes the port's name and
# an internal net that had it is renamed.
proc name_port_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set name [$bterm getName]
    if {[$net getName] eq $name || [llength [$net getBTerms]] != 1} {
      continue
    }
    set other [$block findNet $name]
    if {$other ne "NULL"} {
      set index 0
      while {[$block findNet "${name}_core$index"] ne "NULL"} {
        incr index
      }
      if {![$other rename "${name}_core$index"]} {
        error "name_port_nets: could not rename net $name"
      }
    }
    if {![$net rename $name]} {
      error "name_port_nets: could not rename net [$net getName] to $name"
    }
    incr renamed
  }
  puts "name_port_nets: $renamed port nets renamed"
}
