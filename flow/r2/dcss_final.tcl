# ==========================================================================
# dcss_final.tcl: obstructions over the slots and narrow slabs removed
# ==========================================================================
# The Metal5 obstructions over the slots' SRAMs serve the router and the
# ECO alone. The final database keeps only the keep-out's, since the
# top's abstract opens every obstruction that the database holds.
#
# The fixed clock cells are cut out of the spine's and the channel's
# placement blockages, which can leave a slab of one or two sites between
# two of them. No cell but a filler fits there, and the filler placer
# keeps out of blockages, so the N-wells of the two cells stand too close
# (NW.b, 0.62 um). Once every repair and the ECO are done, the slabs
# narrower than 2 um go and the filler closes the gap. Removed earlier,
# they let the repairs place buffers far from any spare cell.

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

set narrow [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
set slabs 0
foreach blockage [$block getBlockages] {
  if {[[$blockage getBBox] dx] < $narrow} {
    odb::dbBlockage_destroy $blockage
    incr slabs
  }
}
proc count_fillers { block } {
  set count 0
  foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} { incr count }
  }
  return $count
}
set fillers_before [count_fillers $block]
filler_placement $::env(R2_FILL_CELLS)
global_connect
set fillers_added [expr {[count_fillers $block] - $fillers_before}]
puts "Placement blockage slabs narrower than 2 um removed: $slabs, fillers added: $fillers_added"
if {$slabs > 0 && $fillers_added == 0} { error "$slabs narrow slabs removed, but no filler added" }
