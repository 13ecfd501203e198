# ==========================================================================
# eco1_start.tcl: snapshot of the ECO's starting layout
# ==========================================================================

source [file join [file dirname [info script]] eco1_common.tcl]
read_db $::env(RESULTS_DIR)/eco1_1_start.odb

eco1_write_snapshot $::env(RESULTS_DIR)/eco1_1_start.snapshot
set start [eco1_read_snapshot $::env(RESULTS_DIR)/eco1_1_start.snapshot]
puts [format "start: %d cells, %d fillers, %d signal nets" [dict size [dict get $start cell]] \
  [dict size [dict get $start filler]] [dict size [dict get $start net]]]
