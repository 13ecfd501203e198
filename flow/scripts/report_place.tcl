# ==========================================================================
# report_place.tcl: placed timing at the slow corner, early DEF
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Judging margins
# 5 % on-chip variation and 0.2 ns of setup uncertainty, whatever the SDC
# holds at this stage.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_clock_uncertainty -setup 0.2 [all_clocks]

set report $::env(REPORTS_DIR)/3_place_timing.rpt
# Setup is worst at the slow corner, which the summary figures follow.
report_wns > $report
report_tns >> $report
report_worst_slack -max >> $report
report_checks -corner slow -path_delay max -group_path_count 10 -format end >> $report
report_checks -corner slow -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $report
report_design_area >> $report

source [file join [file dirname [info script]] report_common.tcl]
set summary_file $::env(WORK_HOME)/3_place_summary.txt
report_summary "placement (placement parasitics, ideal clocks)" 0

write_def $::env(RESULTS_DIR)/3_place.def
