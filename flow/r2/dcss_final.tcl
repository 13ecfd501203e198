# ==========================================================================
# dcss_final.tcl: routing obstructions over the slots removed
# ==========================================================================
# The Metal5 obstructions over the slots' SRAMs serve the router and the
# ECO alone. The final database keeps only the keep-out's, since the
# top's abstract opens every obstruction that the database holds.

set block [ord::get_db_block]
set slots {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend slots [$inst getBBox] }
}

set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "Metal5"} { continue }
  foreach slot $slots {
    if {[$box xMin] < [$slot xMax] && [$box xMax] > [$slot xMin] && [$box yMin] < [$slot yMax] && [$box yMax] > [$slot yMin]} {
      odb::dbObstruction_destroy $obstruction
      incr removed
      break
    }
  }
}
puts "Metal5 obstructions over the slots removed: $removed"
if {$removed != 4} { error "$removed Metal5 obstructions over the slots, expected 4" }
