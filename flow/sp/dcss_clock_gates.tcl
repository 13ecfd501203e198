# ==========================================================================
# dcss_clock_gates.tcl: core clock gates split by spine end, then the trunk
# ==========================================================================
# The register file's frequency registers of a slot share one clock gate,
# which lies by the address decode in the east region, but the placer puts
# the registers that feed the west slots' ports at the spine's west end,
# 2.3 mm away. Each such gate's net then spans the die, and the tree builder
# balances the whole core clock to its far registers. A gate whose
# registers lie on both sides of the H-tree's centre therefore gets a copy
# for the registers on the far side, placed among them, which the trunk
# then hangs on the tap of that side.

source [file join [file dirname [info script]] .. scripts dcss_clock_places.tcl]

set block [ord::get_db_block]
set port_net [[$block findBTerm core_clk] getNet]

# H-tree centre, between the slot clock pins as the trunk finds it
set xs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [[$inst findITerm core_clk] getBBox]
  lappend xs [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]

# Gates on the core clock
set gates {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [string match *slgcp* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates [$iterm getInst]
  }
}

set copies 0
foreach gate $gates {
  lassign [$gate getLocation] x y
  set side [expr {[microns $x] < $centre_x ? "west" : "east"}]
  set gated [[$gate findITerm GCLK] getNet]
  set far {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} { continue }
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    if {([microns $sink_x] < $centre_x ? "west" : "east") ne $side} { lappend far $iterm }
  }
  if {[llength $far] == 0} { continue }

  set far_side [expr {$side eq "west" ? "east" : "west"}]
  set name "[$gate getName]_$far_side"
  set copy [odb::dbInst_create $block [$gate getMaster] $name]
  set net [odb::dbNet_create $block ${name}_gclk]
  $net setSigType CLOCK
  foreach pin {CLK GATE SCE} { [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet] }
  [$copy findITerm GCLK] connect $net
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $far {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    set sum_x [expr {$sum_x + $sink_x}]
    set sum_y [expr {$sum_y + $sink_y}]
    $iterm disconnect
    $iterm connect $net
  }
  $copy setLocation [expr {round($sum_x / [llength $far])}] [expr {round($sum_y / [llength $far])}]
  $copy setPlacementStatus PLACED
  puts [format "Clock gate %s: %d of %d registers on the %s side go to a copy" [$gate getName] \
    [llength $far] [expr {[llength [$gated getITerms]] - 1 + [llength $far]}] $far_side]
  incr copies
}
puts "Clock gates split by spine end: $copies"
if {$copies > 0} { detailed_placement }

source [file join [file dirname [info script]] .. scripts dcss_clock_trunk.tcl]
