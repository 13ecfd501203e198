# ==========================================================================
# dcss_pdn.tcl: power grid of the top level
# ==========================================================================
# Metal1 rails join TopMetal1 straps, and TopMetal2 straps run over the
# whole die, the PLL keep-out included. Each slot's TopMetal1 supply pins
# are joined from the TopMetal2 straps above them.

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 60.0 -offset 20.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions
define_pdn_grid -name slots -macro -cells slot -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid slots -layers {TopMetal1 TopMetal2}
