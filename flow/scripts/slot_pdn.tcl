# ==========================================================================
# slot_pdn.tcl: power grid of the slot partition
# ==========================================================================
# Metal1 rails join vertical TopMetal1 straps, which are the partition's
# supply pins. Metal5 straps cross each SRAM's upright Metal4 supply pins
# and meet the TopMetal1 straps above.

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 37.8 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grid
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} { lappend srams [$master getName] }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $srams] -halo 2.0 -voltage_domains CORE \
  -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.0 -offset 5.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
