# ==========================================================================
# dcss_global_route.tcl: slot SRAMs kept free of the top's Metal5
# ==========================================================================
# The top's Metal5 stays off each slot's spine-side SRAM (u_int_state) and
# a margin around it. Neither level's extraction sees the SRAM's bit lines
# under the top's wires, so the top crosses the slot beside the macro
# (plan 8.3). Release 1.0's hook then places the diodes and sets the
# routing reserve.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer Metal5]
set margin [expr {round($::env(R2_SRAM_MARGIN) * $dbu)}]

# SRAM footprint in the slot, from the routed slot and the SRAM's LEF
set channel [open $::env(R2_SLOT_DEF)]
set text [read $channel]
close $channel
if {![regexp {\n\s*-\s+u_int_state/u_macro\s+(\S+)\s+\+\s+FIXED\s+\(\s*(\d+)\s+(\d+)\s*\)\s+(\S+)} $text -> master x y orient]} {
  error "u_int_state/u_macro not found in $::env(R2_SLOT_DEF)"
}
regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $text -> slot_dbu
set channel [open $::env(R2_SRAM_LEF)]
set lef [read $channel]
close $channel
if {![regexp "MACRO\\s+$master\\s.*?SIZE\\s+(\\S+)\\s+BY\\s+(\\S+)" $lef -> width height]} {
  error "no SIZE of $master in $::env(R2_SRAM_LEF)"
}
if {$orient ni {N FS S FN}} { error "u_int_state/u_macro orientation $orient" }
set scale [expr {double($dbu) / $slot_dbu}]
set sram [odb::Rect]
$sram init [expr {round($x * $scale)}] [expr {round($y * $scale)}] \
  [expr {round($x * $scale + $width * $dbu)}] [expr {round($y * $scale + $height * $dbu)}]

# One Metal5 obstruction a slot instance
set count 0
foreach slot [$block getInsts] {
  if {![[$slot getMaster] isBlock]} { continue }
  set box [odb::Rect]
  $box init [$sram xMin] [$sram yMin] [$sram xMax] [$sram yMax]
  [$slot getTransform] apply $box
  odb::dbObstruction_create $block $layer [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
  puts [format "Metal5 kept off %s/u_int_state: %.2f %.2f %.2f %.2f" [$slot getName] \
    [expr {([$box xMin] - $margin) / double($dbu)}] [expr {([$box yMin] - $margin) / double($dbu)}] \
    [expr {([$box xMax] + $margin) / double($dbu)}] [expr {([$box yMax] + $margin) / double($dbu)}]]
  incr count
}
if {$count != 4} { error "$count slot instances, expected 4" }

source [file join [file dirname [info script]] .. scripts dcss_global_route.tcl]
