# sau_head power grid: M1 and M2 rails, M5 and M6 straps, supply pins on M6

source flow/asap7_views.tcl
read_db build/sau_head/2_pins.odb
source flow/asap7_settings.tcl

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# The M6 straps are the partition's supply pins, which the top joins from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Macro grid
# The banks' and the row-state macro's supply pins are horizontal M4 strips over
# their whole width. The M5 straps cross them, so vias at every crossing join them.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_128x64} -halo {0.27 0.27 0.27 0.27}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

write_db build/sau_head/2_pdn.odb
