# ==========================================================================
# report_grt.tcl: slack after global routing
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
read_guides $::env(RESULTS_DIR)/route.guide
estimate_parasitics -global_routing

source [file join [file dirname [info script]] report_common.tcl]
set summary_file $::env(WORK_HOME)/5_1_grt_summary.txt
report_summary "global routing (global-route parasitics)"

report_checks -path_delay max -group_path_count 5 -format end > $::env(REPORTS_DIR)/5_1_grt_paths.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $::env(REPORTS_DIR)/5_1_grt_paths.rpt
report_checks -path_delay max -group_path_count 2 -fields {slew cap fanout} >> $::env(REPORTS_DIR)/5_1_grt_paths.rpt
