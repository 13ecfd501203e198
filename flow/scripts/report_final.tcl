# ==========================================================================
# report_final.tcl: slack of the routed layout from its parasitics
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(RESULTS_DIR)/6_final_[$scene name].spef
}

source [file join [file dirname [info script]] report_common.tcl]
set summary_file $::env(WORK_HOME)/6_final_summary.txt
report_summary "the end (extracted parasitics of each corner)"

report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/6_final_paths.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $::env(REPORTS_DIR)/6_final_paths.rpt
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} >> $::env(REPORTS_DIR)/6_final_paths.rpt
