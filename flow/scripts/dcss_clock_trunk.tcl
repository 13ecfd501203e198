# ==========================================================================
# dcss_clock_trunk.tcl: core clock trunk and H-tree of the top
# ==========================================================================
# The core clock runs from its south pin up the channel between the slot
# columns to the spine, and from there as an H-tree to the four slot clock
# pins, which the slot's pin script puts at one place in every copy. The
# top's own core registers hang on two taps at the spine's ends, one for
# each region, below which the tree builder builds their trees and
# balances the clock gates. The post-tree hook then delays the taps and the
# slot branches until all three meet the latest of them.

# Hooks are sourced inside a procedure: the procedures below share these.
global trunk_cell repeat_um trunk_cells trunk_nets
source [file join [file dirname [info script]] dcss_clock_places.tcl]

set block      [ord::get_db_block]
set trunk_cell sg13g2_buf_16
set repeat_um  450.0

# ==========================================================================
# Places
# ==========================================================================
set slots {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend slots $inst }
}
if {[llength $slots] != 4} { error "clock trunk: expected four slots, found [llength $slots]" }

# Slot clock pins, west and east column
set pins {}
foreach slot $slots {
  set iterm [$slot findITerm core_clk]
  set box [$iterm getBBox]
  dict set pins [$slot getName] [list $iterm [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
set xs {}
set ys {}
dict for {name pin} $pins { lappend xs [lindex $pin 1]; lappend ys [lindex $pin 2] }
set west_x  [tcl::mathfunc::min {*}$xs]
set east_x  [tcl::mathfunc::max {*}$xs]
set spine_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
set centre_x [expr {($west_x + $east_x) / 2.0}]

# Channel between the columns
set slot_left  {}
set slot_right {}
foreach slot $slots {
  set box [$slot getBBox]
  lappend slot_left [microns [$box xMin]]
  lappend slot_right [microns [$box xMax]]
}
set channel_x [expr {([lindex [lsort -real $slot_right] 0] + [lindex [lsort -real $slot_left] end]) / 2.0}]

set port [$block findBTerm core_clk]
set port_net [$port getNet]
puts [format "Clock trunk: pin at %.2f, channel at %.2f, H-tree centre %.2f %.2f, slot pins at %.2f and %.2f" \
  [microns [[$port getBBox] xMin]] $channel_x $centre_x $spine_y $west_x $east_x]

# ==========================================================================
# Cells
# ==========================================================================
# Fixed buffer at x y, driven by the net 'from'; returns its output net.
proc trunk_buffer { name x y from } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::trunk_cell]
  set inst [odb::dbInst_create $block $master $name]
  fix_cell $inst $x $y
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $from
  [$inst findITerm X] connect $net
  lappend ::trunk_cells $name
  lappend ::trunk_nets [$net getName]
  return $net
}

# Buffers every repeat_um along a straight run; returns the last net.
proc trunk_run { name from x0 y0 x1 y1 } {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set steps [expr {max(1, int(ceil($length / $::repeat_um)))}]
  set net $from
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
    set y [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]
    set net [trunk_buffer ${name}_$step $x $y $net]
  }
  return $net
}

# ==========================================================================
# Trunk and H-tree
# ==========================================================================
set ::trunk_cells {}
set ::trunk_nets  [list [$port_net getName]]

# The loads of the pin's net move to the taps and the slot branches.
set sinks {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal]} { lappend sinks $iterm }
}
foreach iterm $sinks { $iterm disconnect }

set root  [trunk_buffer clock_root $channel_x [expr {$core_bottom + 1.0}] $port_net]
set spine [trunk_run clock_trunk $root $channel_x [expr {$core_bottom + 1.0}] $channel_x $spine_y]
set hub   [trunk_run clock_hub $spine $channel_x $spine_y $centre_x $spine_y]
set branches {}

foreach side {west east} {
  set node_x [expr {$side eq "west" ? $west_x : $east_x}]
  set branch [trunk_run clock_branch_$side $hub $centre_x $spine_y $node_x $spine_y]
  dict set branches $side $branch
  set slot_net [trunk_buffer clock_slots_$side $node_x $spine_y $branch]
  dict for {name pin} $pins {
    if {abs([lindex $pin 1] - $node_x) < 1.0} { [lindex $pin 0] connect $slot_net }
  }
}

# Top sinks go to the tap of their side, just beyond the slot column.
set west_edge [tcl::mathfunc::min {*}$slot_left]
set east_edge [tcl::mathfunc::max {*}$slot_right]
set taps {}
foreach side {west east} {
  set node_x [expr {$side eq "west" ? $west_x : $east_x}]
  set tap_x  [expr {$side eq "west" ? $west_edge - 6.0 : $east_edge + 6.0}]
  dict set taps $side [trunk_run clock_tap_$side [dict get $branches $side] $node_x $spine_y $tap_x $spine_y]
}
foreach iterm $sinks {
  if {[[[$iterm getInst] getMaster] isBlock]} { continue }
  lassign [[$iterm getInst] getLocation] x y
  $iterm connect [dict get $taps [expr {[microns $x] < $centre_x ? "west" : "east"}]]
}
dict for {side tap} $taps {
  puts [format "Clock tap %s: %d sinks" $side [expr {[llength [$tap getITerms]] - 1}]]
}

# The trunk stays as built. The tree builder skips nets under dont_touch,
# so it builds on the taps' nets and on every other clock net.
set tap_names [list [[dict get $taps west] getName] [[dict get $taps east] getName]]
foreach name $::trunk_cells { set_dont_touch [get_cells $name] }
foreach name $::trunk_nets {
  if {[lsearch -exact $tap_names $name] < 0} { set_dont_touch [get_nets $name] }
}
