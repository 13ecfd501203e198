# ==========================================================================
# dcss_final.tcl: final database of release 2.1 checked
# ==========================================================================
# The ECO stage takes its Metal5 obstructions over the slots out again
# before it writes; the top's abstract would open any that remained.

set block [ord::get_db_block]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "Metal5"} { continue }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set slot [$inst getBBox]
    if {[$box xMin] < [$slot xMax] && [$box xMax] > [$slot xMin] && [$box yMin] < [$slot yMax] && [$box yMax] > [$slot yMin]} {
      error "a Metal5 obstruction over [$inst getName] is left in the final database"
    }
  }
}
puts "final database: no Metal5 obstruction over the slots"
