# ==========================================================================
# eco1_place.tcl: placement of the ECO's new cells alone
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco1_common.tcl]
load_design eco1_2_edit.odb eco1_1_start.sdc

set block [ord::get_db_block]
set start [eco1_read_snapshot $::env(RESULTS_DIR)/eco1_1_start.snapshot]

# New cells are those that the start lacks.
set new_cells [dict create]
foreach inst [$block getInsts] {
  if { ![dict exists $start cell [$inst getName]] } { dict set new_cells [$inst getName] $inst }
}
if { [dict size $new_cells] == 0 } { error "the edited database holds no new cell" }

# ==========================================================================
# Start locations
# ==========================================================================
# A new cell starts at the centroid of the pins it is wired to: the driver
# of each input and the loads of each output. Old cells and ports stand
# still, new cells move to their centroids in turn until none moves by
# more than a micron, so that a chain of new cells spreads evenly between
# the old pins at its ends rather than zig-zagging.

proc centre { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 }] [expr { ([$box yMin] + [$box yMax]) / 2.0 }]]
}

# Fixed points and new neighbours of each new cell
set anchors   [dict create]
set neighbours [dict create]
dict for {name inst} $new_cells {
  dict set anchors $name {}
  dict set neighbours $name {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in { POWER GROUND } } { continue }
    set output [$iterm isOutputSignal]
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if { $other_inst eq $inst || [[$other_inst getMaster] getType] eq "CORE_ANTENNACELL" } { continue }
      if { $output ? ![$other isInputSignal] : ![$other isOutputSignal] } { continue }
      if { [dict exists $new_cells [$other_inst getName]] } {
        dict lappend neighbours $name [$other_inst getName]
      } else {
        dict lappend anchors $name [centre [$other_inst getBBox]]
      }
    }
    foreach bterm [$net getBTerms] {
      if { $output ? [$bterm getIoType] ne "INPUT" : [$bterm getIoType] ne "OUTPUT" } {
        dict lappend anchors $name [centre [$bterm getBBox]]
      }
    }
  }
}

proc centroid { points } {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr { $x + [lindex $point 0] }]
    set y [expr { $y + [lindex $point 1] }]
  }
  return [list [expr { $x / [llength $points] }] [expr { $y / [llength $points] }]]
}

# First places grow outward from the old logic.
set located [dict create]
set pending [dict keys $new_cells]
while { [llength $pending] > 0 } {
  set known $located
  set waiting {}
  foreach name $pending {
    set points [dict get $anchors $name]
    foreach other [dict get $neighbours $name] {
      if { [dict exists $known $other] } { lappend points [dict get $known $other] }
    }
    if { [llength $points] == 0 } {
      lappend waiting $name
    } else {
      dict set located $name [centroid $points]
    }
  }
  if { [llength $waiting] == [llength $pending] } {
    error "new cells with no placed neighbour: $waiting"
  }
  set pending $waiting
}

# Then each takes the centroid of its neighbours' present places.
set micron [$block micronsToDbu 1]
for { set round 1 } { $round <= 200 } { incr round } {
  set largest 0.0
  dict for {name place} $located {
    set points [dict get $anchors $name]
    foreach other [dict get $neighbours $name] { lappend points [dict get $located $other] }
    set next [centroid $points]
    set step [expr { abs([lindex $next 0] - [lindex $place 0]) + abs([lindex $next 1] - [lindex $place 1]) }]
    if { $step > $largest } { set largest $step }
    dict set located $name $next
  }
  if { $largest < $micron } { break }
}
puts "start locations settled after $round rounds"

dict for {name place} $located {
  set inst [dict get $new_cells $name]
  set master [$inst getMaster]
  $inst setLocation [expr { round([lindex $place 0] - [$master getWidth] / 2.0) }] \
    [expr { round([lindex $place 1] - [$master getHeight] / 2.0) }]
  $inst setPlacementStatus PLACED
}

# ==========================================================================
# Legalisation of the new cells
# ==========================================================================
# Every other cell is locked while the placer runs, then gets its own
# status back. A start over a slot is pulled to the nearest free row,
# which can be far off: the summary gives each cell's distance.

set statuses [dict create]
foreach inst [$block getInsts] {
  if { [dict exists $new_cells [$inst getName]] } { continue }
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  if { [$inst getPlacementStatus] eq "PLACED" } { $inst setPlacementStatus LOCKED }
}

detailed_placement

foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $statuses $name] } { $inst setPlacementStatus [dict get $statuses $name] }
}

# ==========================================================================
# Checks
# ==========================================================================

check_placement -verbose -report_file_name $::env(REPORTS_DIR)/eco1_3_place_check.rpt

set changes [eco1_changes $start]
set moved [dict get $changes moved]
if { [llength $moved] > 0 } {
  error "[llength $moved] cells of the start moved, first [lrange $moved 0 9]"
}

set summary [open $::env(WORK_HOME)/eco1_place_summary.txt w]
eco1_line $summary "new cells placed" [dict size $new_cells]
eco1_line $summary "old cells moved" [llength $moved]
eco1_line $summary "old cells checked" [dict size $statuses]
puts $summary ""
set dbu [$block getDbUnitsPerMicron]
dict for {name inst} $new_cells {
  lassign [centre [$inst getBBox]] x y
  lassign [dict get $located $name] start_x start_y
  eco1_line $summary "placed" $name [format "centre at %.2f %.2f um, %.2f um from its start" \
    [expr { $x / $dbu }] [expr { $y / $dbu }] [expr { (abs($x - $start_x) + abs($y - $start_y)) / $dbu }]]
}
close $summary

write_db $::env(RESULTS_DIR)/eco1_3_place.odb
