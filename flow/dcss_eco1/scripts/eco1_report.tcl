# ==========================================================================
# eco1_report.tcl: final layout of the ECO against its start
# ==========================================================================

source [file join [file dirname [info script]] eco1_common.tcl]
read_db $::env(RESULTS_DIR)/$::env(ECO1_REPORT_DB)

set start   [eco1_read_snapshot $::env(RESULTS_DIR)/eco1_1_start.snapshot]
set changes [eco1_changes $start]
lassign [eco1_filler_changes $start] fillers_before fillers_after fillers_changed

set report [open $::env(WORK_HOME)/eco1_report.txt w]
eco1_line $report "layout" $::env(ECO1_REPORT_DB)
eco1_line $report "cells added"   [llength [dict get $changes added]]
eco1_line $report "cells removed" [llength [dict get $changes removed]]
eco1_line $report "cells resized" [llength [dict get $changes resized]]
eco1_line $report "cells moved"   [llength [dict get $changes moved]]
eco1_line $report "nets added"    [llength [dict get $changes nets_added]]
eco1_line $report "nets removed"  [llength [dict get $changes nets_removed]]
eco1_line $report "nets repinned" [llength [dict get $changes nets_repinned]]
eco1_line $report "nets rerouted" [llength [dict get $changes nets_rerouted]]
eco1_line $report "fillers" "$fillers_before before, $fillers_after after, $fillers_changed of the start gone or moved"
puts $report ""
foreach {key label} { added added removed removed resized resized moved moved
                      nets_added "net added" nets_removed "net removed"
                      nets_repinned "net repinned" nets_rerouted "net rerouted" } {
  foreach name [lsort [dict get $changes $key]] { eco1_line $report $label $name }
}
close $report

if { [llength [dict get $changes moved]] > 0 } {
  error "[llength [dict get $changes moved]] cells of the start moved, see $::env(WORK_HOME)/eco1_report.txt"
}
