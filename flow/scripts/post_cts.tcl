# ==========================================================================
# post_cts.tcl: port budgets from the built tree, then timing repair
# ==========================================================================
# The port budgets count from the mean clock arrival at the registers, which
# only exists once the tree is built, so the constraints are read again
# before the flow's timing repair, which this hook takes over.

set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
