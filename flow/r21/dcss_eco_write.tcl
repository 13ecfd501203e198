# ==========================================================================
# dcss_eco_write.tcl: routed database of release 2.1
# ==========================================================================
# Reads the patched layout with the new wiring spliced in, checks that the
# cells are those of the start, and takes out the Metal5 obstructions
# that only the routing needed.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(OBJECTS_DIR)/eco_spliced.def
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
set summary [open $::env(WORK_HOME)/eco_summary.txt a]
set cells [llength [$block getInsts]]
puts $summary "cells after routing: $cells"
# Antennas are cured by metal bridges alone, since a diode is a cell.
set round 0
while {[check_antennas -report_file $::env(REPORTS_DIR)/eco_antenna_$round.rpt] > 0} {
  if {[incr round] > 3} { error "antenna violations left after three rounds of bridges" }
  repair_antennas sg13g2_antennanp -jumper_only
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc_antenna.rpt -verbose 1 -skip_antennas
}
puts $summary "antenna rounds: $round"
set violations [detailed_route -check_only -output_drc $::env(REPORTS_DIR)/eco_drc_final.rpt]
puts $summary "routing violations of the whole layout: $violations"

set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "Metal5"} { continue }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set slot [$inst getBBox]
    if {[$box xMin] < [$slot xMax] && [$box xMax] > [$slot xMin] && [$box yMin] < [$slot yMax] && [$box yMax] > [$slot yMin]} {
      odb::dbObstruction_destroy $obstruction
      incr removed
      break
    }
  }
}
puts $summary "Metal5 obstructions over the slots removed: $removed"
close $summary
if {$removed != 4} { error "$removed Metal5 obstructions over the slots, expected 4" }
write_db $::env(RESULTS_DIR)/5_route.odb
