# ==========================================================================
# dcss_pins.tcl: top ports by edge and span, derivative's top
# ==========================================================================
# Lanes 0 and 1 enter on the west edge above the PLL keep-out, lanes 2 and 3
# below it. The DAC ports leave on the east edge beside the spine's end, the
# AHB ports on the north edge over the register file, and core_clk on the
# south edge at the middle of the channel between the slot columns, where
# the clock trunk starts. The test ports
# share the south edge east of the keep-out, so that each slot's scan
# ports lie below it: a slot's chains pass straight to the top's ports,
# with half a cycle for the wire. The level's pin list later fixes every
# port ahead of the pin placer.

set block [ord::get_db_block]
set die   [$block getDieArea]
proc microns { value } { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
set die_left   [microns [$die xMin]]
set die_bottom [microns [$die yMin]]
set die_right  [microns [$die xMax]]
set die_top    [microns [$die yMax]]
set height     [expr {$die_top - $die_bottom}]

proc ports { pattern } {
  set names {}
  foreach port [get_ports *] {
    if {[regexp $pattern [get_name $port]]} { lappend names [get_name $port] }
  }
  return [lsort -dictionary $names]
}

# Spans from the floorplan's regions, as dcss_floorplan.tcl lays them out
set keepout        [expr {$height / 5.0}]
set keepout_bottom [expr {$die_bottom + ($height - $keepout) / 2.0}]
set keepout_top    [expr {$keepout_bottom + $keepout}]
set middle         [expr {($die_bottom + $die_top) / 2.0}]
set core           [$block getCoreArea]
set slot_width     [microns [[[$block findInst u_slot0] getMaster] getWidth]]
set west_region    [expr {[microns [$core xMin]] + $::env(SP_WEST_REGION)}]
set channel_left   [expr {$west_region + $slot_width}]
set channel_right  [expr {$channel_left + $::env(SP_COLUMN_CHANNEL)}]
set east_region    [expr {$channel_right + $slot_width}]

set_io_pin_constraint -region left:[expr {$keepout_top + 20}]-[expr {$die_top - 20}] \
  -pin_names [ports {^lane[01]_}]
set_io_pin_constraint -region left:[expr {$die_bottom + 20}]-[expr {$keepout_bottom - 20}] \
  -pin_names [ports {^lane[23]_}]
set_io_pin_constraint -region right:[expr {$middle - 150}]-[expr {$middle + 150}] -pin_names [ports {^dac_}]
set_io_pin_constraint -region top:[expr {$east_region + 20}]-[expr {$die_right - 20}] -pin_names [ports {^h}]
place_pin -pin_name core_clk -layer Metal2 -force_to_die_boundary \
  -location [list [expr {floor(($channel_left + $channel_right) / 2.0 / 0.48) * 0.48 + 0.24}] $die_bottom]
set_io_pin_constraint -region bottom:[expr {$keepout + 20}]-[expr {$die_right - 20}] \
  -pin_names [ports {^(core_rst_n|test_mode|scan_en|scan_in|scan_out)}]
