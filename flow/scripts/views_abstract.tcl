# ==========================================================================
# views_abstract.tcl: the top's abstract and its keep-out squares
# ==========================================================================
# Every layer in use is closed over the die. The floorplan's routing
# obstructions are listed beside it, so that the keep-out can be opened
# again on their layers.

read_db $::env(VIEWS_DB)
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_ABSTRACT)

# Keep-out squares
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set out   [open $::env(VIEWS_KEEPOUT) w]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
  puts $out [format "%-10s %10.3f %10.3f %10.3f %10.3f" [[$box getTechLayer] getName] {*}$corners]
}
close $out
