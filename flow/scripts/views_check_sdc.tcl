# ==========================================================================
# views_check_sdc.tcl: a delivered SDC read back on the delivered views
# ==========================================================================
# A fresh session at one corner, as sign-off times each mode, with the
# netlist, the corner's Liberty and SPEF; the caller fails the check on a
# warning or an error in the log.

set corner $::env(VIEWS_CORNER)

foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}
foreach lib $::env(VIEWS_LIBS_$corner) {
  read_liberty $lib
}
read_verilog $::env(VIEWS_NETLIST)
link_design $::env(VIEWS_LEVEL)
read_spef $::env(VIEWS_SPEF_$corner)

read_sdc $::env(VIEWS_MODE_SDC)
puts "views_check: [file tail $::env(VIEWS_MODE_SDC)] at $corner: [llength [all_clocks]] clocks"

# Constraints and slack
check_setup -verbose
report_checks -path_delay max -format end -group_path_count 1
report_checks -path_delay min -format end -group_path_count 1
report_worst_slack -max
report_worst_slack -min
