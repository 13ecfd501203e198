# ==========================================================================
# slot_floorplan.tcl: SRAM placement and blockages, single-port slot
# ==========================================================================
# Every SRAM has its signal pins on its bottom edge in R0. u_dec_state and
# u_coef sit on the south edge mirrored (MX), so their pins face north into
# the logic; u_int_state sits on the north edge in R0, east of the ports,
# with its pins facing south.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]
set site 0.48
set halo 40.0

proc macro_size { name } {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Macro sizes
lassign [macro_size u_dec_state/u_macro] dec_width dec_height
lassign [macro_size u_coef/u_macro]      coef_width coef_height
lassign [macro_size u_int_state/u_macro] int_width int_height

# Macros on the site grid, flush with the core edges
set dec_x  $core_left
set coef_x [expr {$core_left + floor(($core_right - $core_left - $coef_width) / $site) * $site}]
set int_x  [expr {$core_left + floor(($core_right - $core_left - $int_width) / $site) * $site}]
set int_y  [expr {$core_top - $int_height}]

# The SRAMs' pins lie on no regular pitch, so the macros keep their places
# on the site grid rather than being shifted towards the tracks.
proc place_sram { name x y orientation } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [$block findInst $name]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

place_sram u_dec_state/u_macro $dec_x  $core_bottom MX
place_sram u_coef/u_macro      $coef_x $core_bottom MX
place_sram u_int_state/u_macro $int_x  $int_y       R0

# Halos
# A hard blockage of 40 um round each SRAM keeps its pin side free for
# routing. The channel between the two south SRAMs is wider than two halos
# and holds logic.
proc hard_blockage { left bottom right top } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  odb::dbBlockage_create $block [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]
}

hard_blockage $core_left $core_bottom [expr {$dec_x + $dec_width + $halo}] [expr {$core_bottom + $dec_height + $halo}]
hard_blockage [expr {$coef_x - $halo}] $core_bottom $core_right [expr {$core_bottom + $coef_height + $halo}]
hard_blockage [expr {$int_x - $halo}] [expr {$int_y - $halo}] $core_right $core_top
