# ==========================================================================
# eco.tcl: timing and limit repair on the routed layout
# ==========================================================================
# Reads the routed database, times it on extracted parasitics scaled to
# each corner as sign-off scales them, and repairs what misses: setup and
# hold below their margins, slew and capacitance limits. Changed nets are
# routed again incrementally. With nothing missing, the database is left
# as it is and no new one is written. The flow's repairs see only the
# functional constraints with scan_en free, so the shift mode, whose port
# budgets count against the core clock, gets a session of its own.

# One mode a session: ECO_SDC gives its constraints, ECO_INPUT the
# database, and a repaired database goes to 5_4_eco.odb.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)

set mode         $::env(ECO_MODE)
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)
set max_rounds   2
set summary      [open $::env(WORK_HOME)/5_4_eco_summary_$mode.txt w]
set corner_spef  [file normalize [file dirname [info script]]/../../scripts/corner_spef.sh]

# The port budgets count from the mean arrival of the routed tree.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# ==========================================================================
# Timing on extracted parasitics
# ==========================================================================
proc extract_corners { tag } {
  set nominal $::env(OBJECTS_DIR)/eco_${::mode}_$tag.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $nominal
  exec $::corner_spef $nominal $::env(OBJECTS_DIR)/eco_${::mode}_$tag
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $::env(OBJECTS_DIR)/eco_${::mode}_${tag}_[$scene name].spef
  }
}

proc worst_slack { min_max } {
  set worst ""
  foreach scene [sta::scenes] {
    set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
    if { $worst eq "" || $slack < $worst } { set worst $slack }
  }
  return $worst
}

proc note { text } {
  puts $text
  puts $::summary $text
}

proc report_state { label } {
  set setup [worst_slack max]
  set hold  [worst_slack min]
  set slew  [sta::max_slew_violation_count]
  set load  [sta::max_capacitance_violation_count]
  note [format "%-8s setup %8.3f  hold %8.3f  slew misses %5d  capacitance misses %5d  cells %7d" \
    $label $setup $hold $slew $load [llength [[ord::get_db_block] getInsts]]]
  foreach scene [sta::scenes] {
    note [format "%-8s   %-5s setup %8.3f  hold %8.3f" "" [$scene name] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  return [list $setup $hold [expr {$slew + $load}]]
}

proc misses { state } {
  lassign $state setup hold limits
  return [expr {$setup < $::setup_margin || $hold < $::hold_margin || $limits > 0}]
}

# ==========================================================================
# Cells and their nets
# ==========================================================================
proc cell_state { } {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# Signal nets of every cell that is new, resized or moved
proc touched_nets { before } {
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if { [dict exists $before $name] && [dict get $before $name] eq $now } { continue }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } { continue }
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

# ==========================================================================
# Repair rounds
# ==========================================================================
note "ECO on [[ord::get_db_block] getName] in mode $mode: setup margin $setup_margin ns, hold margin $hold_margin ns"
extract_corners before
set state [report_state before]
report_checks -path_delay min -group_path_count 5 -format end > $::env(REPORTS_DIR)/5_4_eco_${mode}_before.rpt
report_checks -path_delay max -group_path_count 5 -format end >> $::env(REPORTS_DIR)/5_4_eco_${mode}_before.rpt

set round 0
while { [misses $state] && $round < $max_rounds } {
  incr round
  set before [cell_state]
  remove_fillers
  global_route -start_incremental

  lassign $state setup hold limits
  if { $limits > 0 } { repair_design }
  if { $setup < $setup_margin } { repair_timing -setup -setup_margin $setup_margin }
  if { $hold < $hold_margin } { repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin }
  detailed_placement

  set nets [touched_nets $before]
  note "round $round: [llength $nets] nets of new, resized or moved cells routed again"
  foreach net $nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } { odb::dbWire_destroy $wire }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_${mode}_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect

  extract_corners round$round
  set state [report_state "round $round"]
}

if { $round == 0 } {
  note "nothing misses: the routed database is kept"
} else {
  report_checks -path_delay min -group_path_count 5 -format end > $::env(REPORTS_DIR)/5_4_eco_${mode}_after.rpt
  report_checks -path_delay max -group_path_count 5 -format end >> $::env(REPORTS_DIR)/5_4_eco_${mode}_after.rpt
  write_db $::env(RESULTS_DIR)/5_4_eco.odb
}
close $summary
