# ==========================================================================
# eco1_route.tcl: routing of the nets that the ECO changed
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco1_common.tcl]
load_design eco1_3_place.odb eco1_1_start.sdc

set block [ord::get_db_block]
set start [eco1_read_snapshot $::env(RESULTS_DIR)/eco1_1_start.snapshot]
set_propagated_clock [all_clocks]

# ==========================================================================
# Nets to route again
# ==========================================================================
# New nets, nets that gained or lost a pin, and nets of new or moved
# cells. The incremental global route is opened here, not in the edit:
# it does not outlive write_db, and without it the new nets got no
# guides. The database keeps the flow's layers and per-layer reserve.

set changes [eco1_changes $start]
set touched [dict create]
foreach name [concat [dict get $changes nets_added] [dict get $changes nets_repinned]] {
  dict set touched $name 1
}
foreach name [concat [dict get $changes added] [dict get $changes moved]] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni { POWER GROUND } } { dict set touched [$net getName] 1 }
  }
}

global_route -start_incremental
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } { odb::dbWire_destroy $wire }
}
global_route -end_incremental

# ==========================================================================
# Detailed routing
# ==========================================================================
# Settings and antenna repair as in the flow's own routing step.

set drc_report $::env(REPORTS_DIR)/eco1_4_route_drc.rpt
set route_args [list -output_drc $drc_report -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args

set antenna_rounds 0
if { !$::env(SKIP_ANTENNA_REPAIR_POST_DRT) } {
  while { [check_antennas] > 0 && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
    repair_antennas
    detailed_route {*}$route_args
    incr antenna_rounds
  }
}
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/eco1_4_route_antennas.log]

# The router's report lists what is left after its last iteration.
set violations [eco1_violations $drc_report]
if { $violations > 0 } { error "$violations routing violations left, see $drc_report" }
if { ![design_is_routed] } { error "the design has unrouted nets" }

# ==========================================================================
# Fill
# ==========================================================================

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose -report_file_name $::env(REPORTS_DIR)/eco1_4_route_check.rpt

# ==========================================================================
# Summary
# ==========================================================================

set changes [eco1_changes $start]
if { [llength [dict get $changes moved]] > 0 } {
  error "[llength [dict get $changes moved]] cells of the start moved, first [lrange [dict get $changes moved] 0 9]"
}
set routed [dict get $changes nets_rerouted]
set neighbours {}
foreach name $routed {
  if { ![dict exists $touched $name] } { lappend neighbours $name }
}

set summary [open $::env(WORK_HOME)/eco1_route_summary.txt w]
eco1_line $summary "nets routed again" [dict size $touched]
eco1_line $summary "nets with other wires" [llength $routed]
eco1_line $summary "untouched nets rewired" [llength $neighbours]
eco1_line $summary "routing violations" $violations
eco1_line $summary "antenna violations" $antennas
eco1_line $summary "antenna repair rounds" $antenna_rounds
puts $summary ""
foreach name [lsort [dict keys $touched]] { eco1_line $summary "routed" $name }
foreach name [lsort $neighbours]          { eco1_line $summary "rewired" $name }
close $summary

write_db $::env(RESULTS_DIR)/eco1_4_route.odb
