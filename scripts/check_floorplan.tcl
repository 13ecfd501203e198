# ==========================================================================
# check_floorplan.tcl: placed layout against the floorplan rules
# ==========================================================================
# Run in openroad on a placed DEF, with LEVEL (slot or dcss), LEFS, DEF and
# CONFIG (the level's flow settings) in the environment. Exits 1 on any
# failed rule.

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)

set level  $::env(LEVEL)
set block  [ord::get_db_block]
set dbu    [expr {double([$block getDbUnitsPerMicron])}]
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

proc um { value } { return [expr {$value / $::dbu}] }

# A box covers a span to within 0.01 um, the rounding of the database.
proc covers { box left bottom right top } {
  return [expr {[um [$box xMin]] <= $left + 0.01 && [um [$box xMax]] >= $right - 0.01
                && [um [$box yMin]] <= $bottom + 0.01 && [um [$box yMax]] >= $top - 0.01}]
}

proc overlaps { box left bottom right top } {
  return [expr {[um [$box xMin]] < $right && [um [$box xMax]] > $left
                && [um [$box yMin]] < $top && [um [$box yMax]] > $bottom}]
}

# Flow settings
set settings [dict create]
set in [open $::env(CONFIG)]
foreach line [split [read $in] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $in

# Outline
set die  [$block getDieArea]
set core [$block getCoreArea]
set die_left   [um [$die xMin]]
set die_bottom [um [$die yMin]]
set die_right  [um [$die xMax]]
set die_top    [um [$die yMax]]
set core_area  [expr {[um [$core dx]] * [um [$core dy]]}]
puts [format "info  die %.2f x %.2f um, core %.2f x %.2f um" \
  [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] [um [$core dx]] [um [$core dy]]]

# Cells and macros
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match "*fill*" [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

# Pin sides
# Each port's pin lies on one edge of the die: the edge that it touches.
proc port_edge { bterm } {
  set box [$bterm getBBox]
  if {[$box yMax] == [[[ord::get_db_block] getDieArea] yMax]} { return north }
  if {[$box yMin] == [[[ord::get_db_block] getDieArea] yMin]} { return south }
  if {[$box xMin] == [[[ord::get_db_block] getDieArea] xMin]} { return west }
  if {[$box xMax] == [[[ord::get_db_block] getDieArea] xMax]} { return east }
  return inside
}

proc ports_on { pattern edge { check {} } } {
  set wrong {}
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![regexp $pattern [$bterm getName]]} { continue }
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
    incr count
    set box [$bterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[port_edge $bterm] ne $edge || ($check ne {} && ![apply $check $x $y])} {
      lappend wrong [$bterm getName]
    }
  }
  rule [expr {$count > 0 && [llength $wrong] == 0}] \
    "$count ports /$pattern/ on the $edge edge[expr {$check ne {} ? " in their span" : ""}] [lrange $wrong 0 4]"
}

# Macro orientation and pin edge
# The bottom edge of an SRAM in R0 holds its signal pins; after the
# transform those pins must face the logic (north or south).
proc sram_facing { name orientation facing edge } {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { rule 0 "$name is in the layout"; return }
  set box [$inst getBBox]
  set core [$block getCoreArea]
  set pins_y {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} { continue }
    set pin [$iterm getBBox]
    lappend pins_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  }
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  set above 0
  foreach y $pins_y { if {$y > $middle} { incr above } }
  set side [expr {$above == [llength $pins_y] ? "north" : ($above == 0 ? "south" : "both")}]
  set at_edge [expr {$edge eq "south" ? [$box yMin] == [$core yMin] : [$box yMax] == [$core yMax]}]
  rule [expr {[$inst getOrient] eq $orientation}] "$name orientation [$inst getOrient], wanted $orientation"
  rule [expr {$side eq $facing}] "$name signal pins face $side, wanted $facing"
  rule $at_edge "$name lies on the core's $edge edge"
}

# Layers
proc max_layer { wanted } {
  set value [dict get $::settings MAX_ROUTING_LAYER]
  rule [expr {$value eq $wanted}] "MAX_ROUTING_LAYER is $value, wanted $wanted"
}

# --------------------------------------------------------------------------
# Slot
# --------------------------------------------------------------------------
if {$level eq "slot"} {
  # Utilization, cells and SRAMs over the core: 52 % planned, 5 points either way
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  rule [expr {abs($utilization - 52.0) <= 5.0}] \
    [format "utilization %.1f %% (%d cells), wanted 52 +- 5 %%" $utilization $cells]
  set ratio [expr {[um [$core dx]] / [um [$core dy]]}]
  rule [expr {abs($ratio - 1.3) <= 0.1}] [format "core aspect %.2f, wanted about 1.3 (1.2 to 1.4)" $ratio]

  sram_facing u_dec_state/u_macro MX north south
  sram_facing u_coef/u_macro      MX north south
  sram_facing u_int_state/u_macro R0 south north

  # Ports west of u_int_state's halo
  set int_left [um [[[$block findInst u_int_state/u_macro] getBBox] xMin]]
  ports_on {.*} north [list {x y} "expr {\$x < $int_left - 40.0}"]

  max_layer Metal4
  rule [expr {[dict get $settings MIN_ROUTING_LAYER] eq "Metal2"}] "MIN_ROUTING_LAYER is Metal2"

  # Scan: four chains of at most 1,000 flops each
  set flops 0
  foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} { incr flops }
  }
  rule [expr {$flops <= 4 * 1000}] "$flops flops fit 4 chains of 1,000"
  ports_on {^scan_(in|out)\[} north
}

# --------------------------------------------------------------------------
# Top
# --------------------------------------------------------------------------
if {$level eq "dcss"} {
  set height [expr {$die_top - $die_bottom}]
  set width  [expr {$die_right - $die_left}]
  rule [expr {abs($width / $height - 2.0) <= 0.1}] [format "die aspect %.2f, wanted 2.0 +- 0.1" [expr {$width / $height}]]

  # Utilization: top cells over the core less partitions and keep-out,
  # reported; cells and partitions over the core, held to 60 to 70 %.
  set keepout [expr {$height / 5.0}]
  set free [expr {$core_area - $macro_area - $keepout * $keepout}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  puts [format "info  top cells %d, %.0f um2, %.1f %% of the free core" $cells $cell_area [expr {100.0 * $cell_area / $free}]]
  rule [expr {$utilization >= 60.0 && $utilization <= 70.0}] \
    [format "utilization with partitions %.1f %%, wanted 60 to 70 %%" $utilization]

  # Keep-out: a square of a fifth of the die height, centred on the west edge
  set ko_bottom [expr {$die_bottom + ($height - $keepout) / 2.0}]
  set ko_top    [expr {$ko_bottom + $keepout}]
  set ko_right  [expr {$die_left + $keepout}]
  set inside {}
  foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $die_left $ko_bottom $ko_right $ko_top]} { lappend inside [$inst getName] }
  }
  rule [expr {[llength $inside] == 0}] "no instance in the keep-out [lrange $inside 0 4]"
  set covered 0
  foreach blockage [$block getBlockages] {
    if {[covers [$blockage getBBox] $die_left $ko_bottom $ko_right $ko_top]} { set covered 1 }
  }
  rule $covered "a placement blockage covers the keep-out"
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set covered 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] eq $layer
          && [covers $box $die_left $ko_bottom $ko_right $ko_top]} { set covered 1 }
    }
    rule $covered "a routing obstruction on $layer covers the keep-out"
  }
  set wires {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} { set layer via } else { set layer [[$box getTechLayer] getName] }
        if {$layer ne "TopMetal2" && [overlaps $box $die_left $ko_bottom $ko_right $ko_top]} {
          lappend wires "[$net getName]:$layer"
        }
      }
    }
  }
  rule [expr {[llength $wires] == 0}] "only TopMetal2 supply wires cross the keep-out [lrange [lsort -unique $wires] 0 4]"

  # Partitions: north row mirrored, channels of 50 um at most, no cells in them
  set slots {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "slot"} { lappend slots $inst }
  }
  rule [expr {[llength $slots] == 4}] "[llength $slots] slot partitions"
  set middle [expr {($die_bottom + $die_top) / 2.0}]
  set lefts {}
  set rights {}
  foreach inst $slots {
    set box [$inst getBBox]
    set north [expr {[um [$box yMin]] > $middle}]
    set wanted [expr {$north ? "MX" : "R0"}]
    rule [expr {[$inst getOrient] eq $wanted}] "[$inst getName] orientation [$inst getOrient], wanted $wanted"
    lappend lefts [um [$box xMin]]
    lappend rights [um [$box xMax]]
    if {$north} { lappend north_bottoms [um [$box yMin]] } else { lappend south_tops [um [$box yMax]] }
  }
  set spine_bottom [tcl::mathfunc::max {*}$south_tops]
  set spine_top [tcl::mathfunc::min {*}$north_bottoms]
  set spine [expr {$spine_top - $spine_bottom}]
  set lefts [lsort -real $lefts]
  set rights [lsort -real $rights]
  set column [expr {[lindex $lefts 2] - [lindex $rights 1]}]
  rule [expr {$spine > 0 && $spine <= 50.0}] [format "spine channel %.1f um, wanted 50 at most" $spine]
  rule [expr {$column > 0 && $column <= 50.0}] [format "column channel %.1f um, wanted 50 at most" $column]
  set channel_left [lindex $rights 1]
  set channel_right [lindex $lefts 2]
  set in_channels {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} { continue }
    set box [$inst getBBox]
    if {[overlaps $box $channel_left $die_bottom $channel_right $die_top]
        || [overlaps $box [lindex $lefts 0] $spine_bottom [lindex $rights end] $spine_top]} {
      lappend in_channels [$inst getName]
    }
  }
  rule [expr {[llength $in_channels] == 0}] "no cells in the channels [lrange $in_channels 0 4]"

  # Ports
  ports_on {^lane[01]_} west [list {x y} "expr {\$y > $ko_top}"]
  ports_on {^lane[23]_} west [list {x y} "expr {\$y < $ko_bottom}"]
  ports_on {^dac_} east
  ports_on {^h} north
  ports_on {^core_clk$} south [list {x y} "expr {\$x >= $channel_left && \$x <= $channel_right}"]
  ports_on {^(core_rst_n|test_mode|scan_en|scan_in|scan_out)} south

  max_layer TopMetal1

  # Scan: top chains of at most 1,000 flops (3 core, 4 lane, 1 hclk)
  set flops 0
  foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} { incr flops }
  }
  rule [expr {$flops <= 8 * 1000}] "$flops top flops fit 8 chains of 1,000"
}

if {$level ni {slot dcss}} { rule 0 "LEVEL is slot or dcss" }
exit $failed
