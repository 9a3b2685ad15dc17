# sau_head macro placement, keep-outs and taps

source flow/asap7_views.tcl
read_db build/sau_head/2_floorplan.odb
source flow/asap7_settings.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set channel_width [[odb::dbDoubleProperty_find $block channel_width] getValue]
set south_height [[odb::dbDoubleProperty_find $block south_height] getValue]
set halo [[odb::dbDoubleProperty_find $block halo] getValue]
set bank_gap [[odb::dbDoubleProperty_find $block bank_gap] getValue]

# Value banks
# Two rows of four columns, a gap apart. Banks 0-3 face each other across channel A and banks
# 4-7 across channel B, with their pins (all on the left edge in R0) turned into
# the channel. Columns 1 and 2 stand back to back in the centre, and columns 0
# and 3 sit flush with the core edge so that no short rows are left beside them.
set bank_master [[ord::get_db] findMaster fakeram_256x128]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set column_left [list \
  $core_left \
  [expr {$core_left + $bank_width + $channel_width}] \
  [expr {$core_left + 2 * $bank_width + $channel_width}] \
  [expr {$core_right - $bank_width}]]
set column_orient {MY R0 MY R0}
set bank_column {0 1 0 1 2 3 2 3}
set bank_row {1 1 0 0 1 1 0 0}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  regexp {g_bank\D*(\d)} [$inst getName] -> bank
  set column [lindex $bank_column $bank]
  set x [lindex $column_left $column]
  set y [expr {$core_bottom + $south_height + [lindex $bank_row $bank] * ($bank_height + $bank_gap)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [lindex $column_orient $column]
}

# Row-state macro
# South-east corner, flush with both core edges, pins facing west into the south band
set rowstate [lindex [get_cells -hierarchical -filter "ref_name == fakeram7_128x64"] 0]
set rowstate_master [[ord::get_db] findMaster fakeram7_128x64]
set rowstate_x [expr {$core_right - [$rowstate_master getWidth] / double($dbu)}]
place_macro -macro_name [get_full_name $rowstate] -location [list $rowstate_x $core_bottom] -orientation R0

# Keep-outs and taps
# Rows are cut a halo short of every macro, which keeps cells clear of the bank
# pins. ASAP7's tap cell also serves as end cap, so every cut row ends on a tap.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo \
  -halo_width_y $halo

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts [format "%-30s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
      [expr {[lindex [$inst getLocation] 0] / double($dbu)}] [expr {[lindex [$inst getLocation] 1] / double($dbu)}]]
  }
}

write_db build/sau_head/2_macros.odb
