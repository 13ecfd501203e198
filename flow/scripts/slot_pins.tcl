# ==========================================================================
# slot_pins.tcl: slot ports on the west part of the north edge
# ==========================================================================
# The north edge faces the spine. Its west part, up to the halo of
# u_int_state, is nearest the crossbar and holds every port.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set master [[$block findInst u_int_state/u_macro] getMaster]
set die_left  [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set int_width [expr {[$master getWidth] / double($dbu)}]

# Port span
# The SRAM is not placed yet: it will lie flush with the core's east edge,
# and the span stops 50 um short of its halo.
set span_left  [expr {$die_left + 10.0}]
set span_right [expr {$die_right - 10.0 - $int_width - 40.0 - 50.0}]

# Clock pin
# The core clock pin is fixed at the span's east end, where it lies
# nearest the channel between the slot columns. All four slots share this
# place (the north row is only mirrored in y), so their pins stand on the
# corners of a rectangle round the spine, the target of the top's H-tree.
set clock_x [expr {floor($span_right / 0.48) * 0.48 + 0.24}]
set die_top [expr {[$die yMax] / double($dbu)}]
place_pin -pin_name core_clk -layer Metal4 -location [list $clock_x $die_top] -force_to_die_boundary

# Other ports
set ports {}
foreach port [get_ports *] {
  if {[get_name $port] ne "core_clk"} { lappend ports [get_name $port] }
}
set_io_pin_constraint -region top:${span_left}-[expr {$clock_x - 5.0}] -pin_names [lsort -dictionary $ports]
