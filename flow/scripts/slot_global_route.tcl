# ==========================================================================
# slot_global_route.tcl: input diodes and routing reserve of the slot
# ==========================================================================
# The top can buffer or protect a slot input only beyond the spine, so a
# long top wire can end on the slot's input gate. A diode beside each input
# pin protects that gate, and the abstract gives the pin its area.

set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set core  [$block getCoreArea]
set row   [expr {round(3.78 * [$block getDbUnitsPerMicron])}]

set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} { continue }
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
  if {[llength [get_property [get_ports [$bterm getName]] clocks]] > 0} { continue }

  set pin [$bterm getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$diode getWidth])}]
  set y [expr {[$core yMax] - $row}]
  set inst [odb::dbInst_create $block $diode "input_diode_[incr count]"]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $net
}
puts "Input diodes: $count"
global_connect
detailed_placement

source [file join [file dirname [info script]] global_route_reserve.tcl]
