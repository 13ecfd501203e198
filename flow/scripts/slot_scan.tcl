# ==========================================================================
# slot_scan.tcl: four core_clk scan chains of the slot
# ==========================================================================

set scan_plan {core_clk {0 1 2 3}}
set scan_ends north
source [file join [file dirname [info script]] scan_stitch.tcl]
