# ==========================================================================
# pins.tcl: released port places, ahead of the pin placer
# ==========================================================================
# The grade keeps release 2.0's pins (names, layers, boxes), so that the
# chip can take either grade. Every port of G150_PIN_LIST is fixed where
# the released layout has it, which leaves the pin placer nothing to move.

set block [ord::get_db_block]
set list  [open $::env(G150_PIN_LIST)]
set count 0
foreach line [split [read $list] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign [split $line "\t"] name layer x0 y0 x1 y1
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
  incr count
}
close $list

set open {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  if {[$term getFirstPinPlacementStatus] ne "FIRM" && [$term getFirstPinPlacementStatus] ne "LOCKED"} {
    lappend open [$term getName]
  }
}
puts "g150: $count ports placed as released"
if {[llength $open]} { error "g150: ports not placed as released: [lrange $open 0 9]" }
