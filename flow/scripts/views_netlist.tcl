# ==========================================================================
# views_netlist.tcl: final netlists without physical-only cells
# ==========================================================================

read_db $::env(VIEWS_DB)
set level $::env(VIEWS_LEVEL)

# Cells without signal pins
# Antenna diodes stay in the netlist, since they load their nets and the
# parasitics name their pins.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set types [lmap mterm [$master getMTerms] { $mterm getSigType }]
    if {![llength [lsearch -all -not -regexp $types {^(POWER|GROUND)$}]]} {
      lappend physical [$master getName]
    }
  }
}

set removed [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $physical} { dict incr removed $name }
}
puts "views_netlist: left out [dict size $removed] masters: $removed"

# Netlists
write_verilog -remove_cells $physical $::env(VIEWS_DIR)/$level.v
write_verilog -include_pwr_gnd -remove_cells $physical $::env(VIEWS_DIR)/${level}_pg.v
