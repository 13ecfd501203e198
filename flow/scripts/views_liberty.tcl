# ==========================================================================
# views_liberty.tcl: timing view of one level at one corner
# ==========================================================================
# One corner a session: with several loaded, the fast view takes the slow
# corner's clock-to-output.

set corner $::env(VIEWS_CORNER)
read_db $::env(VIEWS_DB)
foreach lib $::env(VIEWS_LIBS_$corner) {
  read_liberty $lib
}
read_sdc $::env(VIEWS_SDC)
read_spef $::env(VIEWS_SPEF_$corner)
report_parasitic_annotation

# The model carries the tree's own delay, and the source latency is left
# to the parent.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(VIEWS_LIBERTY)
