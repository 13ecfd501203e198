# ==========================================================================
# views_sdc.tcl: one mode's constraints with the budgets resolved
# ==========================================================================
# The parasitics go in before the constraints, since each budget is placed
# against the mean clock arrival that the timer sees while the SDC is read.

read_db $::env(VIEWS_DB)

# Corners
define_corners {*}$::env(VIEWS_CORNERS)
foreach corner $::env(VIEWS_CORNERS) {
  foreach lib $::env(VIEWS_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
foreach corner $::env(VIEWS_CORNERS) {
  read_spef -corner $corner $::env(VIEWS_SPEF_$corner)
}

# Constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(VIEWS_OUT)
