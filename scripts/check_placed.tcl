# ==========================================================================
# check_placed.tcl: constraints, macros and supplies of a placed layout
# ==========================================================================
# Run in the layout tool with CHECK_LIBS and CHECK_SDC in the environment,
# and either CHECK_DB (a database) or CHECK_LEFS and CHECK_DEF. Exits 1 on
# any failed rule.

set failed 0

proc rule { ok text } {
  global failed
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    set failed 1
  }
}

proc um { value } { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

# Layout
# A DEF joins supply pins by pattern as it is read, so the supply rule only
# means something on a database.
if {[info exists ::env(CHECK_DB)]} {
  read_db $::env(CHECK_DB)
  set source $::env(CHECK_DB)
} else {
  foreach lef $::env(CHECK_LEFS) { read_lef $lef }
  read_def $::env(CHECK_DEF)
  set source $::env(CHECK_DEF)
}
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
set block [ord::get_db_block]
puts "info  [$block getName] from $source"

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------
# The timer only warns about a name that matches nothing and then drops the
# constraint, so every message of the read counts as a fault.
sta::redirect_string_begin
set read_error [catch { read_sdc $::env(CHECK_SDC) } message]
set messages [sta::redirect_string_end]
if {$read_error} { append messages "\n$message" }
set messages [string trim $messages]
rule [expr {$messages eq ""}] "$::env(CHECK_SDC) reads without a message"
if {$messages ne ""} { puts [join [lrange [split $messages \n] 0 19] \n] }

# The timer's own check counts each kind of fault on a 'Warning:' line; its
# other messages are notes.
sta::redirect_string_begin
check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set report [string trim [sta::redirect_string_end]]
set faults [lsearch -all -inline [split $report \n] {Warning:*}]
rule [expr {[llength $faults] == 0}] "every endpoint and register is clocked and constrained"
if {$report ne ""} { puts [join [lrange [split $report \n] 0 19] \n] }

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------
set grid [[ord::get_db_tech] getManufacturingGrid]
if {$grid <= 0} { set grid 1 }
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
rule [expr {[llength $macros] > 0}] "[llength $macros] macros"

# Signal pin side of a placed macro: the side of its box nearest the centre
# of its signal pins, or none when they sit round the middle.
proc pin_side { inst } {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} { continue }
    set pin [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr pins
  }
  if {$pins == 0} { return none }
  set dx [expr {($sum_x / $pins - ([$box xMin] + [$box xMax]) / 2.0) / [$box dx]}]
  set dy [expr {($sum_y / $pins - ([$box yMin] + [$box yMax]) / 2.0) / [$box dy]}]
  if {max(abs($dx), abs($dy)) < 0.25} { return none }
  if {abs($dx) > abs($dy)} { return [expr {$dx > 0 ? "east" : "west"}] }
  return [expr {$dy > 0 ? "north" : "south"}]
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  lassign [$inst getOrigin] x y
  rule [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] \
    "$name is fixed ([$inst getPlacementStatus])"
  rule [expr {$x % $grid == 0 && $y % $grid == 0}] \
    [format "%s at (%.3f, %.3f) lies on the %.3f um grid" $name [um $x] [um $y] [um $grid]]
  rule [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
              && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] "$name lies inside the core"

  # Upright orientations only, with the pins facing away from any core
  # edge that the macro touches
  set orientation [$inst getOrient]
  rule [expr {$orientation in {R0 MX MY R180}}] "$name orientation $orientation keeps its layers' directions"
  set side [pin_side $inst]
  set touching {}
  if {[$box yMin] == [$core yMin]} { lappend touching south }
  if {[$box yMax] == [$core yMax]} { lappend touching north }
  if {[$box xMin] == [$core xMin]} { lappend touching west }
  if {[$box xMax] == [$core xMax]} { lappend touching east }
  rule [expr {$side ni $touching}] "$name signal pins face $side, away from the core edges it touches ($touching)"
}

# Overlaps between macros
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} { continue }
    set a [$first getBBox]
    set b [$second getBBox]
    rule [expr {[$a xMax] <= [$b xMin] || [$b xMax] <= [$a xMin] || [$a yMax] <= [$b yMin] || [$b yMax] <= [$a yMin]}] \
      "[$first getName] and [$second getName] do not overlap"
  }
}

# --------------------------------------------------------------------------
# Supply pins
# --------------------------------------------------------------------------
set loose {}
set pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} { continue }
    incr pins
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
rule [expr {$pins > 0 && [llength $loose] == 0}] \
  "$pins supply pins on supply nets, [llength $loose] loose [lrange $loose 0 4]"

exit $failed
