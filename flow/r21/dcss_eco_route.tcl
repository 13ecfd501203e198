# ==========================================================================
# dcss_eco_route.tcl: routing of release 2.1's changed nets
# ==========================================================================
# Every other net is held as special wiring of the same shapes, so the
# router adds wires for the changed nets alone and moves nothing else.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
set_thread_count $::env(NUM_CORES)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(OBJECTS_DIR)/eco_held.def

# The held wiring's own patches break width and grid rules as special
# wiring, which the router counts but leaves, so antennas are cured once
# the wiring is whole again.
source $::env(FASTROUTE_TCL)
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1 -skip_antennas
write_def $::env(OBJECTS_DIR)/eco_routed.def
