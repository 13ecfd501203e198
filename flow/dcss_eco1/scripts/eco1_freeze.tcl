# ==========================================================================
# eco1_freeze.tcl: release cells held still around the timing ECO
# ==========================================================================
# The timing repair sizes and shifts cells as it buffers, and its placer
# moves what is in the way, so the release's cells are made dont_touch
# and LOCKED for it. ECO1_FREEZE=1 holds them and lists the flags it set,
# ECO1_FREEZE=0 clears exactly those again.

source [file join [file dirname [info script]] eco1_common.tcl]
set database $::env(RESULTS_DIR)/$::env(ECO1_FREEZE_DB)
set record   $::env(RESULTS_DIR)/eco1_frozen.txt
read_db $database
set block [ord::get_db_block]

if { $::env(ECO1_FREEZE) } {
  set start [eco1_read_snapshot $::env(RESULTS_DIR)/eco1_1_start.snapshot]
  set stream [open $record w]
  set count 0
  foreach inst [$block getInsts] {
    if { ![dict exists $start cell [$inst getName]] } { continue }
    set flags {}
    if { ![$inst isDoNotTouch] } {
      $inst setDoNotTouch 1
      lappend flags dont_touch
    }
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend flags locked
    }
    if { [llength $flags] > 0 } {
      puts $stream [list [$inst getName] $flags]
      incr count
    }
  }
  close $stream
  puts "held $count cells of the start"
} else {
  set stream [open $record]
  set count 0
  while { [gets $stream line] >= 0 } {
    lassign $line name flags
    set inst [$block findInst $name]
    if { $inst eq "NULL" } { error "held cell $name is gone" }
    if { "dont_touch" in $flags } { $inst setDoNotTouch 0 }
    if { "locked" in $flags } { $inst setPlacementStatus PLACED }
    incr count
  }
  close $stream
  puts "released $count cells of the start"
}

write_db $database
