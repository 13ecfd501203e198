# ==========================================================================
# layer_rc.tcl: wire parasitics of each corner for estimates
# ==========================================================================
# Sign-off extracts once with the kit's rules and times the slow corner
# with 1.12 times and the fast corner with 0.88 times that capacitance, and
# every cut with the technology LEF's resistance. The platform's values are
# fitted to the nominal extraction, so each corner gets them scaled by its
# factor, and the cuts get the LEF's resistance, so that hold repair at the
# fast corner sees the wires that sign-off will time.

set ::capacitance_scale [dict create slow 1.12 typ 1.00 fast 0.88]

# Platform values
# The platform's script is read with its two commands captured, then
# replayed once for each corner.
set ::platform_rc {}
rename set_layer_rc platform_set_layer_rc
rename set_wire_rc  platform_set_wire_rc
proc set_layer_rc { args } { lappend ::platform_rc [list set_layer_rc {*}$args] }
proc set_wire_rc  { args } { lappend ::platform_rc [list set_wire_rc {*}$args] }
source $::env(PLATFORM_DIR)/setRC.tcl
rename set_layer_rc ""
rename set_wire_rc  ""
rename platform_set_layer_rc set_layer_rc
rename platform_set_wire_rc  set_wire_rc

# Cut resistance
set tech [ord::get_db_tech]
set cut_resistance {}
foreach layer [$tech getLayers] {
  if { [$layer getType] eq "CUT" && [$layer getResistance] > 0 } {
    dict set cut_resistance [$layer getName] [expr {[$layer getResistance] / 1000.0}]
  }
}

# Values of each corner
foreach corner [sta::corners] {
  set name  [$corner name]
  set scale [expr {[dict exists $::capacitance_scale $name] ? [dict get $::capacitance_scale $name] : 1.0}]
  foreach line $::platform_rc {
    set command [lindex $line 0]
    set options [lrange $line 1 end]
    set via [lsearch -exact $options -via]
    if { $via >= 0 && [dict exists $cut_resistance [lindex $options [expr {$via + 1}]]] } {
      set layer [lindex $options [expr {$via + 1}]]
      set_layer_rc -via $layer -resistance [dict get $cut_resistance $layer] -corner $name
      continue
    }
    set position [lsearch -exact $options -capacitance]
    if { $position >= 0 } {
      set value [lindex $options [expr {$position + 1}]]
      lset options [expr {$position + 1}] [expr {$value * $scale}]
    }
    $command {*}$options -corner $name
  }
}
