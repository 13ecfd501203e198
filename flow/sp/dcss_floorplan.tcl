# ==========================================================================
# dcss_floorplan.tcl: partitions, channels and keep-out, derivative's top
# ==========================================================================
# Two rows of two slots round a horizontal spine. The north row is mirrored
# (MX) so that every slot's ports face the spine. The PLL keep-out is a
# square of a fifth of the die height, centred on the west edge. The region
# widths are the level's settings (SP_WEST_REGION, SP_COLUMN_CHANNEL).

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc microns { value } { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc dbu { value } { return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}] }

set die_left    [microns [$die xMin]]
set die_bottom  [microns [$die yMin]]
set die_height  [microns [$die dy]]
set core_left   [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right  [microns [$core xMax]]
set core_top    [microns [$core yMax]]

# Region widths
set west_region    $::env(SP_WEST_REGION)
set column_channel $::env(SP_COLUMN_CHANNEL)

# Partitions
set master [[$block findInst u_slot0] getMaster]
set slot_width  [microns [$master getWidth]]
set slot_height [microns [$master getHeight]]
set west_column [expr {$core_left + $west_region}]
set east_column [expr {$west_column + $slot_width + $column_channel}]
set north_row   [expr {$core_top - $slot_height}]
set south_row   $core_bottom
set spine_bottom [expr {$south_row + $slot_height}]

foreach {name x y orientation} [list \
    u_slot0 $west_column $north_row MX \
    u_slot1 $east_column $north_row MX \
    u_slot2 $west_column $south_row R0 \
    u_slot3 $east_column $south_row R0] {
  set inst [$block findInst $name]
  $inst setOrient $orientation
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

# Channels
# The spine and the channel between the columns carry wires only.
set east_end [expr {$east_column + $slot_width}]
odb::dbBlockage_create $block [dbu $west_column] [dbu $spine_bottom] [dbu $east_end] [dbu $north_row]
odb::dbBlockage_create $block [dbu [expr {$west_column + $slot_width}]] [dbu $core_bottom] \
  [dbu $east_column] [dbu $core_top]

# PLL keep-out
# No cells and no routing but the TopMetal2 grid: a placement blockage and
# an obstruction on every lower layer, from the die edge. The square is
# widened to the next site and row, since edges off the grid would cut the
# rails off the grid too.
set keepout [expr {$die_height / 5.0}]
set keepout_bottom [expr {$die_bottom + ($die_height - $keepout) / 2.0}]
set keepout_top    [expr {$keepout_bottom + $keepout}]
set row  3.78
set site 0.48
set keepout_right  [expr {$die_left + ceil($keepout / $site) * $site}]
set keepout_bottom [expr {$core_bottom + floor(($keepout_bottom - $core_bottom) / $row) * $row}]
set keepout_top    [expr {$core_bottom + ceil(($keepout_top - $core_bottom) / $row) * $row}]
set keepout_box [list [dbu $die_left] [dbu $keepout_bottom] [dbu $keepout_right] [dbu $keepout_top]]
odb::dbBlockage_create $block {*}$keepout_box
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout_box
}
