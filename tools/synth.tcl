# ==========================================================================
# synth.tcl: gatesyn synthesis of one level
# ==========================================================================
# Run by tools.mk with the level's settings in the environment.

proc words { name } {
  if { [info exists ::env($name)] } { return [string trim $::env($name)] }
  return {}
}

# Libraries
set_thread_count $::env(SYNTH_THREADS)
read_liberty -dont_use [words SYNTH_DONT_USE] {*}$::env(SYNTH_LIBS)
read_lef $::env(TECH_LEF) $::env(SC_LEF) {*}[words SYNTH_MACRO_LEFS]
flow_source $::env(PLATFORM_DIR)/setRC.tcl
set_tie_cells -per_port -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers as written
# Registers stay as the RTL names them, with the stored value's own
# polarity, so that sign-off's register mapping and the equivalence check
# both see every bit.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names

# Design
set blackboxes {}
foreach module [words SYNTH_BLACKBOXES] { lappend blackboxes -blackbox $module }
set parameters {}
foreach parameter [words SYNTH_PARAMETERS] { lappend parameters -parameter $parameter }
read_rtl -top $::env(SYNTH_TOP) -ignore_assertions {*}$blackboxes {*}$parameters {*}$::env(SYNTH_RTL)

# Macro wrappers
# The wrappers stay as a level of their own, so that the layout finds each
# macro as WRAPPER/u_macro.
set_keep_hierarchy -as_named [words SYNTH_MACRO_INSTANCES]

# The constraints source the sign-off helper from its own folder.
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)
synthesize
report_results

# Results
write_netlist $::env(SYNTH_NETLIST)
report_cell_usage > $::env(SYNTH_REPORTS)/cell_usage.txt
report_estimate > $::env(SYNTH_REPORTS)/estimate.txt
report_checks -path_count 5 > $::env(SYNTH_REPORTS)/checks.txt
