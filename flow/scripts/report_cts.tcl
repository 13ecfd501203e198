# ==========================================================================
# report_cts.tcl: slack and clock tree after the tree and its repair
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
estimate_parasitics -placement

source [file join [file dirname [info script]] report_common.tcl]
set summary_file $::env(WORK_HOME)/4_cts_summary.txt
report_summary "the clock tree (placement parasitics)"

report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/4_cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $::env(REPORTS_DIR)/4_cts_paths.rpt
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} >> $::env(REPORTS_DIR)/4_cts_paths.rpt
