# ==========================================================================
# dcss_clock_places.tcl: fixed places for clock cells in the channels
# ==========================================================================
# The channel and the spine carry wires only, so their placement blockages
# are cut round each clock cell that stands there, and the cell is fixed.

global dbu row site core_bottom
set dbu         [[ord::get_db_block] getDbUnitsPerMicron]
set row         3.78
set site        0.48
set core_bottom [expr {[[[ord::get_db_block] getCoreArea] yMin] / double($dbu)}]

proc microns { value } { return [expr {$value / double($::dbu)}] }
proc dbu { value } { return [expr {round($value * $::dbu)}] }

# A free, site-aligned place on the row at y, nearest x, with the row's
# orientation.
proc free_place { x y width } {
  set block [ord::get_db_block]
  set row_bottom [expr {floor(($y - $::core_bottom) / $::row) * $::row + $::core_bottom}]
  set orientation ""
  foreach candidate [$block getRows] {
    set box [$candidate getBBox]
    if {[$box yMin] == [dbu $row_bottom] && [$box xMin] <= [dbu $x] && [$box xMax] >= [dbu $x]} {
      set orientation [$candidate getOrient]
    }
  }
  if {$orientation eq ""} { error "clock places: no row at $x $y" }
  set taken {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box yMax] <= [dbu $row_bottom] || [$box yMin] >= [dbu [expr {$row_bottom + $::row}]]} { continue }
    if {[$box xMax] < [dbu [expr {$x - 60}]] || [$box xMin] > [dbu [expr {$x + 60}]]} { continue }
    lappend taken [list [microns [$box xMin]] [microns [$box xMax]]]
  }
  foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 8 -8 10 -10 14 -14 20 -20 30 -30 40 -40 60 -60} {
    set left [expr {round(($x - $width / 2.0) / $::site + $step) * $::site}]
    set clear 1
    foreach span $taken {
      if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} { set clear 0; break }
    }
    if {$clear} { return [list $left $row_bottom $orientation] }
  }
  error "clock places: no free place near $x $y"
}

# Blockage minus the holes, as the slabs between the holes' edges
proc cut_blockage { blockage holes } {
  set block [ord::get_db_block]
  set box [$blockage getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set edges [list $x0 $x1]
  foreach hole $holes {
    lassign $hole left bottom right top
    if {$right <= $x0 || $left >= $x1 || $top <= $y0 || $bottom >= $y1} { continue }
    lappend edges [expr {max($left, $x0)}] [expr {min($right, $x1)}]
  }
  set edges [lsort -integer -unique $edges]
  odb::dbBlockage_destroy $blockage
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set left  [lindex $edges $i]
    set right [lindex $edges [expr {$i + 1}]]
    set spans {}
    foreach hole $holes {
      lassign $hole hole_left hole_bottom hole_right hole_top
      if {$hole_left < $right && $hole_right > $left && $hole_top > $y0 && $hole_bottom < $y1} {
        lappend spans [list [expr {max($hole_bottom, $y0)}] [expr {min($hole_top, $y1)}]]
      }
    }
    set bottom $y0
    foreach span [lsort -integer -index 0 $spans] {
      if {[lindex $span 0] > $bottom} { odb::dbBlockage_create $block $left $bottom $right [lindex $span 0] }
      set bottom [expr {max($bottom, [lindex $span 1])}]
    }
    if {$bottom < $y1} { odb::dbBlockage_create $block $left $bottom $right $y1 }
  }
}


# Fixed place near x y for a cell, cut out of any blockage under it
proc fix_cell { inst x y } {
  set block [ord::get_db_block]
  lassign [free_place $x $y [microns [[$inst getMaster] getWidth]]] left bottom orientation
  $inst setOrient $orientation
  $inst setLocation [dbu $left] [dbu $bottom]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set hole [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$box xMin] < [$area xMax] && [$box xMax] > [$area xMin] && [$box yMin] < [$area yMax] && [$box yMax] > [$area yMin]} {
      cut_blockage $blockage [list $hole]
    }
  }
}
