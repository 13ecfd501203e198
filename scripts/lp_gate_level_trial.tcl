# ==========================================================================
# lp_gate_level_trial.tcl: one level of buffers below each clock gate
# ==========================================================================
# Trial t2 of the low-power revision (run 28), not in the released flow: a
# pre-tree hook (PRE_CTS_TCL, with CTS_ARGS -clk_nets {core_clk}) that put
# the gated registers 0.17 ns after the rest (specification 14.5). The
# registers of each clock gate are split by place into clusters of at
# most LP_GATE_CLUSTER (the kit's fanout bound of 8), by halving the group
# across its longer side until each part fits. Each cluster gets a buffer
# (LP_GATE_BUFFER) at its centre, driven by the gate, and the gate moves to
# the centre of its buffers, among its registers. A gate drives at most
# LP_GATE_CLUSTER buffers, so one serves at most 64 registers; a larger
# group stops the hook. The tree builder then takes each gate as a sink of
# the core clock and leaves the nets below it, each within the bound, as
# they are.

set block  [ord::get_db_block]
set size   $::env(LP_GATE_CLUSTER)
set master [[ord::get_db] findMaster $::env(LP_GATE_BUFFER)]
if {$master eq "NULL"} { error "lp: no master $::env(LP_GATE_BUFFER)" }

# Split a list of {iterm x y} into parts of at most $size by halving
# across the longer side of each part's box.
proc lp_split {items size} {
  if {[llength $items] <= $size} { return [list $items] }
  set xs {}
  set ys {}
  foreach item $items { lappend xs [lindex $item 1]; lappend ys [lindex $item 2] }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set key [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $key $items]
  # parts of whole clusters, so that no cluster is left small
  set clusters [expr {([llength $items] + $size - 1) / $size}]
  set half [expr {(($clusters + 1) / 2) * ([llength $items] / double($clusters))}]
  set half [expr {int(round($half))}]
  if {$half < 1} { set half 1 }
  if {$half >= [llength $items]} { set half [expr {[llength $items] - 1}] }
  return [concat [lp_split [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [lp_split [lrange $sorted $half end] $size]]
}

proc lp_centre {items} {
  set sx 0.0
  set sy 0.0
  foreach item $items {
    set sx [expr {$sx + [lindex $item 1]}]
    set sy [expr {$sy + [lindex $item 2]}]
  }
  return [list [expr {round($sx / [llength $items])}] [expr {round($sy / [llength $items])}]]
}

set gates 0
set buffers 0
foreach inst [$block getInsts] {
  if {![string match *slgcp* [[$inst getMaster] getName]]} { continue }
  set gated [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set cell [$iterm getInst]
    if {![[$cell getMaster] isSequential]} {
      error "lp: [$inst getName] drives [$cell getName], which is no register"
    }
    lassign [$cell getLocation] x y
    lappend sinks [list $iterm $x $y]
  }
  if {[llength $sinks] > $size * $size} {
    error "lp: [$inst getName] drives [llength $sinks] registers, more than $size buffers of $size"
  }
  set parts [lp_split $sinks $size]
  set places {}
  set index 0
  foreach part $parts {
    set name "[$inst getName]_leaf$index"
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    foreach item $part {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $net
    }
    foreach pin [[$buffer getMaster] getMTerms] {
      set term [$buffer findITerm [$pin getName]]
      if {[$pin getIoType] eq "OUTPUT"} { $term connect $net } elseif {[$pin getSigType] eq "SIGNAL"} { $term connect $gated }
    }
    set centre [lp_centre $part]
    $buffer setLocation {*}$centre
    $buffer setPlacementStatus PLACED
    lappend places [list {} {*}$centre]
    incr index
    incr buffers
  }
  $inst setLocation {*}[lp_centre $places]
  puts [format "Clock gate %s: %d registers, %d buffers below it" [$inst getName] [llength $sinks] [llength $parts]]
  incr gates
}
puts "Clock gates given one level of buffers: $gates gates, $buffers buffers"
detailed_placement
global_connect
