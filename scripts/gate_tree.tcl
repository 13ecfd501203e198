# ==========================================================================
# gate_tree.tcl: the clock tree below each clock gate of a layout
# ==========================================================================
# Environment: GATE_DB (database with its tree), GATE_REPORT (table out),
# GATE_MASTER (clock gate cell), GATE_FANOUT (largest fanout allowed on a
# net below a gate), GATE_LEVELS (largest number of buffer levels between a
# gate and its registers).
#
# For each gate: its place, its registers' centre and box, the distance
# from the gate to that centre, the buffers below it by level, the largest
# fanout of any net below it and the levels of buffers to its registers.
# A register reached through a cell other than a buffer or inverter ends
# the walk and is reported. Prints a summary; exits 1 when a net below a
# gate exceeds GATE_FANOUT or a register lies deeper than GATE_LEVELS, or
# on a database without gates.

read_db $::env(GATE_DB)
set block [[[ord::get_db] getChip] getBlock]
set dbu   [$block getDefUnits]
set limit_fanout $::env(GATE_FANOUT)
set limit_levels $::env(GATE_LEVELS)

proc sinks {net} {
  set out {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] == "INPUT"} { lappend out $iterm }
  }
  return $out
}

set report [open $::env(GATE_REPORT) w]
puts $report "gate\tx_um\ty_um\tregisters\tcentre_x_um\tcentre_y_um\tdistance_um\tbox_w_um\tbox_h_um\tbuffers\tlevels\tlargest_fanout\tgate_fanout\tother_sinks"
set gates 0
set faults 0
set worst_fanout 0
set worst_levels 0
set worst_distance 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != $::env(GATE_MASTER)} { continue }
  incr gates
  set out [$inst findITerm GCLK]
  set net [$out getNet]
  lassign [$inst getLocation] gx gy
  set gx [expr {$gx / double($dbu)}]
  set gy [expr {$gy / double($dbu)}]
  set registers 0
  set buffers 0
  set levels 0
  set largest 0
  set other 0
  set xs {}
  set ys {}
  set gate_fanout [llength [sinks $net]]
  set frontier [list [list $net 0]]
  while {[llength $frontier] > 0} {
    set next {}
    foreach item $frontier {
      lassign $item n depth
      set loads [sinks $n]
      if {[llength $loads] > $largest} { set largest [llength $loads] }
      foreach iterm $loads {
        set cell [$iterm getInst]
        set master [$cell getMaster]
        if {[$master isSequential]} {
          incr registers
          if {$depth > $levels} { set levels $depth }
          lassign [$cell getLocation] x y
          lappend xs [expr {$x / double($dbu)}]
          lappend ys [expr {$y / double($dbu)}]
        } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} [$master getName]]} {
          incr buffers
          foreach o [$cell getITerms] {
            if {[$o isOutputSignal] && [$o getNet] != "NULL"} { lappend next [list [$o getNet] [expr {$depth + 1}]] }
          }
        } else {
          incr other
        }
      }
    }
    set frontier $next
  }
  if {$registers == 0} {
    puts $report [format "%s\t%.2f\t%.2f\t0\t-\t-\t-\t-\t-\t%d\t%d\t%d\t%d\t%d" [$inst getName] $gx $gy $buffers $levels $largest $gate_fanout $other]
    continue
  }
  set cx [expr {[tcl::mathop::+ {*}$xs] / $registers}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / $registers}]
  set w [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set h [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set distance [expr {abs($gx - $cx) + abs($gy - $cy)}]
  puts $report [format "%s\t%.2f\t%.2f\t%d\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f\t%d\t%d\t%d\t%d\t%d" \
    [$inst getName] $gx $gy $registers $cx $cy $distance $w $h $buffers $levels $largest $gate_fanout $other]
  if {$largest > $worst_fanout} { set worst_fanout $largest }
  if {$levels > $worst_levels} { set worst_levels $levels }
  if {$distance > $worst_distance} { set worst_distance $distance }
  if {$largest > $limit_fanout || $levels > $limit_levels} { incr faults }
}
close $report

puts [format "gates %d; largest fanout below a gate %d (limit %d); buffer levels to a register at most %d (limit %d); gate to its registers' centre at most %.1f um" \
  $gates $worst_fanout $limit_fanout $worst_levels $limit_levels $worst_distance]
if {$gates == 0} {
  puts "FAIL  no $::env(GATE_MASTER) in $::env(GATE_DB)"
  exit 1
}
if {$faults > 0} {
  puts "FAIL  $faults gates exceed the fanout or level limit"
  exit 1
}
puts "pass  every gate within the limits"
