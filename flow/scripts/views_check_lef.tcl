# ==========================================================================
# views_check_lef.tcl: abstracts of both levels and the top's keep-out
# ==========================================================================
# The keep-out must be open on each layer of the openings' list, closed
# on the supply layer and crossed there by both supply pins. It must also
# be the floorplan's square: on the west edge, a fifth of the die height
# on each side and centred on the edge.

set failures {}

read_lef $::env(VIEWS_TECH_LEF)
foreach lef $::env(VIEWS_LEFS) {
  read_lef $lef
}

# Blocks and their counts
set masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    lappend masters [$master getName] $master
  }
}
foreach name $::env(VIEWS_MACROS) {
  if {![dict exists $masters $name]} {
    lappend failures "no macro $name"
    continue
  }
  set master [dict get $masters $name]
  set signal 0
  set supply 0
  set pin_shapes 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} { incr supply } else { incr signal }
    foreach mpin [$mterm getMPins] { incr pin_shapes [llength [$mpin getGeometry]] }
  }
  set layers [dict create]
  foreach box [$master getObstructions] {
    dict incr layers [[$box getTechLayer] getName]
  }
  puts [format "views_check: macro %-5s %s, %.2f x %.2f um, %d signal pins, %d supply pins, %d pin shapes, obstructions %s" \
    $name [$master getType] [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] \
    $signal $supply $pin_shapes $layers]
  if {[$master getType] ne "BLOCK" || !$signal || $supply < 2 || ![dict size $layers]} {
    lappend failures "$name is no block with signal pins, both supplies and obstructions"
  }
}
puts "views_check: [dict size $masters] macros read"

# Keep-out
proc overlap {box x0 y0 x1 y1} {
  set width  [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
  set height [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
  expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}
}

if {[info exists ::env(VIEWS_OPENINGS)]} {
  set master [dict get $masters $::env(VIEWS_KEEPOUT_MACRO)]
  set supply_layer $::env(VIEWS_SUPPLY_LAYER)
  set openings [split [string trim [read [open $::env(VIEWS_OPENINGS)]]] \n]
  if {![llength $openings]} {
    lappend failures "no openings listed"
  }
  foreach line $openings {
    lassign $line layer x0 y0 x1 y1
    lassign [lmap value [list $x0 $y0 $x1 $y1] { expr {round($value * 1000)} }] x0 y0 x1 y1
    set blocked 0.0
    foreach box [$master getObstructions] {
      if {[[$box getTechLayer] getName] eq $layer} {
        set blocked [expr {$blocked + [overlap $box $x0 $y0 $x1 $y1]}]
      }
    }
    set pins {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer
              && [overlap $box $x0 $y0 $x1 $y1] > 0} {
            lappend pins [$mterm getName]
          }
        }
      }
    }
    puts [format "views_check: opening on %-9s %.2f %.2f %.2f %.2f: %.2f um2 obstructed, %d pin shapes" \
      $layer {*}[lmap value [list $x0 $y0 $x1 $y1] { expr {$value / 1000.0} }] [expr {$blocked / 1e6}] [llength $pins]]
    if {$blocked > 0 || [llength $pins]} {
      lappend failures "the keep-out is not open on $layer"
    }
  }

  # Supply layer over the square, which every opening shares
  set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
  set covered 0.0
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] eq $supply_layer} {
      set covered [expr {$covered + [overlap $box $x0 $y0 $x1 $y1]}]
    }
  }
  set straps [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $supply_layer
            && [overlap $box $x0 $y0 $x1 $y1] > 0} {
          dict incr straps [$mterm getName]
        }
      }
    }
  }
  puts [format "views_check: %s over the keep-out: %.0f %% obstructed, supply shapes %s" \
    $supply_layer [expr {100.0 * $covered / $area}] $straps]
  if {$covered < $area || [dict size $straps] < 2} {
    lappend failures "$supply_layer does not close the keep-out with both supplies over it"
  }

  # The floorplan's square
  set side [expr {[$master getHeight] / 5.0}]
  set middle [expr {($y0 + $y1) / 2.0 - [$master getHeight] / 2.0}]
  puts [format "views_check: keep-out %.2f x %.2f um from x = %.2f, centre %.2f um off the middle; the floorplan's side is %.2f um" \
    [expr {($x1 - $x0) / 1000.0}] [expr {($y1 - $y0) / 1000.0}] [expr {$x0 / 1000.0}] [expr {$middle / 1000.0}] [expr {$side / 1000.0}]]
  if {$x0 != 0 || $x1 - $x0 < $side - 1000 || $y1 - $y0 < $side - 1000 || abs($middle) > 2000} {
    lappend failures "the opening is not the floorplan's keep-out square"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
