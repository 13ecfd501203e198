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

set ports {}
foreach port [get_ports *] { lappend ports [get_name $port] }
set_io_pin_constraint -region top:${span_left}-${span_right} -pin_names [lsort -dictionary $ports]
