# ==========================================================================
# dcss_post_cts.tcl: release 1.0's hook, then narrow blockage slabs removed
# ==========================================================================
# The fixed clock cells are cut out of the spine's and the channel's
# placement blockages, which can leave a slab of one or two sites between
# two of them. No cell but a filler fits there, and the filler placer
# keeps out of blockages, so the N-wells of the two cells stand too close
# (NW.b, 0.62 um). The slabs narrower than 2 um go, so that the filler
# closes the gap.

source [file join [file dirname [info script]] .. scripts dcss_post_cts.tcl]

set block [ord::get_db_block]
set narrow [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
set removed 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box dx] < $narrow} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "Placement blockage slabs narrower than 2 um removed: $removed"
