# ==========================================================================
# dcss_global_route.tcl: diodes at slot outputs and routing reserve
# ==========================================================================
# A slot output reaches the top's gates over up to 2.5 mm of Metal5 and
# TopMetal1 above the partitions, and the slot's abstract carries no
# antenna values, so the router cannot see the whole antenna. A diode
# beside each top gate that a slot output drives protects that gate.

set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]

set count 0
foreach slot [$block getInsts] {
  if {![[$slot getMaster] isBlock]} { continue }
  foreach output [$slot getITerms] {
    if {![$output isOutputSignal]} { continue }
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    foreach load [$net getITerms] {
      set gate [$load getInst]
      if {![$load isInputSignal] || [[$gate getMaster] isBlock]} { continue }
      lassign [$gate getLocation] x y
      set inst [odb::dbInst_create $block $diode "slot_output_diode_[incr count]"]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
    }
  }
}
puts "Diodes at slot outputs: $count"
global_connect
detailed_placement

source [file join [file dirname [info script]] global_route_reserve.tcl]
