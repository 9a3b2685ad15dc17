# sau_top power grid: the cells' own M1 to M6 grid, M7 stacks onto the partitions' M6 pins, M8 and M9 over the die

source flow/asap7_views.tcl
read_liberty build/sau_top/sau_head_ss.lib
read_db build/sau_top/2_pins.odb
source flow/sau_top/settings.tcl

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 over the partitions
# Each partition draws its current through the M7 straps that cross its M6
# pins, and the drop analysis takes that current in at the middle of each pin.
# With a 10.8 um pitch the straps fell anywhere from 0.3 to 6.7 um from that
# point, so the M6 pins added up to 5 mV to the drop, most at partition 6. The
# pitch is therefore a tenth of the partition pitch, and a VSS and VDD pair is
# centred on every partition.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set head_left [[odb::dbDoubleProperty_find $block head_left] getValue]
set head_pitch [[odb::dbDoubleProperty_find $block head_pitch] getValue]
set head_width [expr {[[[ord::get_db] findMaster sau_head] getWidth] / double($dbu)}]
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set m7_width 0.544
set m7_spacing 0.352
set m7_pitch [expr {round($head_pitch / 10.0 * 1000) / 1000.0}]
set m7_first [expr {$head_left + $head_width / 2.0 - ($m7_width + $m7_spacing) / 2.0 - $core_left}]
set m7_offset [expr {$m7_first - floor($m7_first / $m7_pitch) * $m7_pitch}]
puts [format "M7 straps: pitch %.3f um, offset %.3f um" $m7_pitch $m7_offset]

# Top grid
# M8 and M9 carry every partition's current to the bumps, so they get twice the
# straps of the first grid (VSS drop 2.63% at 21.6 and 25 um in run t11). The
# M9 straps of the first grid stay where they were, under the bump feed points.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 1.504
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 12.5 -offset 4.0

# Vias
# pdngen's default arrays break the deck's spacing above M6, so the M6 to M7 and
# M8 to M9 cuts get their own pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions
# The M7 straps cross every partition, and this grid drops vias from them onto its M6 pins.
define_pdn_grid -macro -cells sau_head -name partition -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen

write_db build/sau_top/2_pdn.odb
