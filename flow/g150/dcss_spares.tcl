# ==========================================================================
# dcss_spares.tcl: the top's spare clusters, 150 MHz grade
# ==========================================================================
# Hooks are sourced inside a procedure, so what the procedures below share
# lives in the global array spare.

set block [ord::get_db_block]
set ::spare(dbu) [expr {double([$block getDbUnitsPerMicron])}]

proc spare_um { value } { return [expr {$value / $::spare(dbu)}] }
proc spare_dbu { value } { return [expr {round($value * $::spare(dbu))}] }

proc spare_setting { name default } {
  if {[info exists ::env($name)] && [string trim $::env($name)] ne ""} { return $::env($name) }
  return $default
}

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { error "spares: [$inst getName] is already in the layout" }
}

# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------
# The radii are the limits (150 and 300 um) less 30 um, which detailed
# placement, repair and the tree take up when they move and add cells.
set min_cells      [spare_setting SPARE_MIN_CELLS 0]
set gate_radius    [spare_setting SPARE_GATE_RADIUS 120]
set flop_radius    [spare_setting SPARE_FLOP_RADIUS 270]
set dense_patterns [regexp -all -inline {\S+} [spare_setting SPARE_DENSE_PATTERNS {}]]
set dense_rounds   [spare_setting SPARE_DENSE_CLUSTERS 1]

set ::spare(gates) {
  inv   sg13g2_inv_2
  buf   sg13g2_buf_2
  nand2 sg13g2_nand2_2
  nor2  sg13g2_nor2_2
  a21oi sg13g2_a21oi_1
  o21ai sg13g2_o21ai_1
  mux2  sg13g2_mux2_1
  xor2  sg13g2_xor2_1
}
set ::spare(flop)        sg13g2_sdfrbpq_1
set ::spare(flop_clock)  CLK
set ::spare(tie)         sg13g2_tielo
set ::spare(tie_pin)     L_LO
set ::spare(tie_fanout)  8
set ::spare(clock_gates) {*lgcp*}

set start [clock milliseconds]

# --------------------------------------------------------------------------
# Free area
# --------------------------------------------------------------------------
# The core and its blocked areas (macros with their halos, fixed cells
# and placement blockages), in um.
set core [$block getCoreArea]
set ::spare(core) [list [spare_um [$core xMin]] [spare_um [$core yMin]] [spare_um [$core xMax]] [spare_um [$core yMax]]]
set ::spare(blocked) {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  lassign {0 0 0 0} halo_left halo_bottom halo_right halo_top
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    lassign [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] halo_left halo_bottom halo_right halo_top
  }
  lappend ::spare(blocked) [list [spare_um [expr {[$box xMin] - $halo_left}]] [spare_um [expr {[$box yMin] - $halo_bottom}]] \
    [spare_um [expr {[$box xMax] + $halo_right}]] [spare_um [expr {[$box yMax] + $halo_top}]]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isFixed]} { continue }
  set box [$inst getBBox]
  lappend ::spare(blocked) [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::spare(blocked) [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
}

proc spare_free { left bottom right top } {
  lassign $::spare(core) core_left core_bottom core_right core_top
  if {$left < $core_left || $bottom < $core_bottom || $right > $core_right || $top > $core_top} { return 0 }
  foreach box $::spare(blocked) {
    lassign $box box_left box_bottom box_right box_top
    if {$left < $box_right && $right > $box_left && $bottom < $box_top && $top > $box_bottom} { return 0 }
  }
  return 1
}

# A point in a blocked area goes to the nearest free point past an edge of
# the area, where detailed placement will put a cell that stands there.
proc spare_project { x y } {
  lassign $::spare(core) core_left core_bottom core_right core_top
  for {set round 0} {$round < 4} {incr round} {
    if {[spare_free $x $y $x $y]} { return [list $x $y] }
    set candidates [list [list [expr {min(max($x, $core_left + 1), $core_right - 1)}] \
                               [expr {min(max($y, $core_bottom + 1), $core_top - 1)}]]]
    foreach box $::spare(blocked) {
      lassign $box left bottom right top
      if {$x < $left || $x > $right || $y < $bottom || $y > $top} { continue }
      lappend candidates [list [expr {$left - 1}] $y] [list [expr {$right + 1}] $y] \
        [list $x [expr {$bottom - 1}]] [list $x [expr {$top + 1}]]
    }
    set best {}
    foreach candidate $candidates {
      lassign $candidate cx cy
      set distance [expr {abs($cx - $x) + abs($cy - $y) + ([spare_free $cx $cy $cx $cy] ? 0 : 1e6)}]
      if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $cx $cy] }
    }
    lassign $best -> x y
  }
  if {[spare_free $x $y $x $y]} { return [list $x $y] }
  return {}
}

# --------------------------------------------------------------------------
# Cluster shape
# --------------------------------------------------------------------------
# Three rows, each cell on the shortest row, widest first. A cluster with a
# flop is the largest and sets the footprint that must stay free.
set site [[lindex [$block getRows] 0] getSite]
set ::spare(site)   [spare_um [$site getWidth]]
set ::spare(row)    [spare_um [$site getHeight]]
set ::spare(inputs) [dict create]
foreach master [concat [dict values $::spare(gates)] [list $::spare(flop)]] {
  set pins {}
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} { lappend pins [$mterm getName] }
  }
  dict set ::spare(inputs) $master $pins
}

proc spare_contents { with_flop } {
  set cells {}
  dict for {role master} $::spare(gates) { lappend cells [list $role $master] }
  set inputs 0
  foreach cell $cells { incr inputs [llength [dict get $::spare(inputs) [lindex $cell 1]]] }
  if {$with_flop} {
    lappend cells [list flop $::spare(flop)]
    incr inputs [expr {[llength [dict get $::spare(inputs) $::spare(flop)]] - 1}]
  }
  set ties [expr {($inputs + $::spare(tie_fanout) - 1) / $::spare(tie_fanout)}]
  for {set index 0} {$index < $ties} {incr index} { lappend cells [list tie_lo$index $::spare(tie)] }
  return $cells
}

proc spare_width { master } { return [spare_um [[[ord::get_db] findMaster $master] getWidth]] }

proc spare_rows { cells } {
  set rows {{} {} {}}
  set widths {0.0 0.0 0.0}
  foreach cell [lsort -decreasing -command {apply {{a b} {
    expr {[spare_width [lindex $a 1]] < [spare_width [lindex $b 1]] ? -1 : 1}
  }}} $cells] {
    set shortest 0
    foreach index {1 2} {
      if {[lindex $widths $index] < [lindex $widths $shortest]} { set shortest $index }
    }
    lset rows $shortest [concat [lindex $rows $shortest] [list $cell]]
    lset widths $shortest [expr {[lindex $widths $shortest] + [spare_width [lindex $cell 1]]}]
  }
  return [list $rows $widths]
}

lassign [spare_rows [spare_contents 1]] -> widths
set ::spare(half_width) [expr {[tcl::mathfunc::max {*}$widths] / 2.0 + 2 * $::spare(site)}]

# Row segments by their bottom edge, in dbu
set ::spare(row_spans) [dict create]
set ::spare(row_orient) [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::spare(row_spans) [$box yMin] [list [spare_um [$box xMin]] [spare_um [$box xMax]]]
  dict set ::spare(row_orient) [$box yMin] [$row getOrient]
}

# Bottom row of a cluster whose middle row holds y
proc spare_first_row { y } {
  set core_bottom [lindex $::spare(core) 1]
  return [expr {round(($y - $core_bottom) / $::spare(row) - 0.5) - 1}]
}

proc spare_row_bottom { index } {
  return [spare_dbu [expr {[lindex $::spare(core) 1] + $index * $::spare(row)}]]
}

# A cluster's three rows must be free of blocked areas and exist under its
# whole width.
proc spare_fits { x y } {
  set first [spare_first_row $y]
  set left  [expr {$x - $::spare(half_width)}]
  set right [expr {$x + $::spare(half_width)}]
  if {![spare_free $left [spare_um [spare_row_bottom $first]] $right [spare_um [spare_row_bottom [expr {$first + 3}]]]]} {
    return 0
  }
  for {set index $first} {$index < $first + 3} {incr index} {
    set bottom [spare_row_bottom $index]
    if {![dict exists $::spare(row_spans) $bottom]} { return 0 }
    set inside 0
    foreach span [dict get $::spare(row_spans) $bottom] {
      if {[lindex $span 0] <= $left && [lindex $span 1] >= $right} { set inside 1 }
    }
    if {!$inside} { return 0 }
  }
  return 1
}

# Nearest place, by Manhattan distance, where a cluster fits
set ::spare(steps) {}
for {set dx -240} {$dx <= 240} {incr dx 4} {
  for {set dy -240} {$dy <= 240} {incr dy 4} {
    if {abs($dx) + abs($dy) <= 240} { lappend ::spare(steps) [list [expr {abs($dx) + abs($dy)}] $dx $dy] }
  }
}
set ::spare(steps) [lsort -integer -index 0 $::spare(steps)]

proc spare_site { x y } {
  foreach step $::spare(steps) {
    lassign $step -> dx dy
    if {[spare_fits [expr {$x + $dx}] [expr {$y + $dy}]]} { return [list [expr {$x + $dx}] [expr {$y + $dy}]] }
  }
  error "spares: no free place within 240 um of $x $y"
}

# --------------------------------------------------------------------------
# Places to cover
# --------------------------------------------------------------------------
# Every standard cell, port and macro pin, and both L-shaped routes of
# every connection longer than the gate radius, where repair will put
# buffers. Points are kept one to a 10 um bin.
set ::spare(bins) [dict create]
proc spare_cover { x y } {
  set key "[expr {int(floor($x / 10.0))}],[expr {int(floor($y / 10.0))}]"
  if {![dict exists $::spare(bins) $key]} { dict set ::spare(bins) $key [list $x $y] }
}

proc spare_centre { box } {
  return [list [spare_um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [spare_um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} { continue }
      set point [spare_project {*}[spare_centre [$iterm getBBox]]]
      if {$point ne ""} { spare_cover {*}$point }
    }
    continue
  }
  set point [spare_project {*}[spare_centre [$inst getBBox]]]
  if {$point ne ""} { spare_cover {*}$point }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
  set point [spare_project {*}[spare_centre [$bterm getBBox]]]
  if {$point ne ""} { spare_cover {*}$point }
}

set step [expr {$gate_radius / 3.0}]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} { continue }
  set driver {}
  set sinks {}
  foreach iterm [$net getITerms] {
    set point [spare_centre [expr {[[[$iterm getInst] getMaster] isBlock] ? [$iterm getBBox] : [[$iterm getInst] getBBox]}]]
    if {[$iterm isOutputSignal]} { set driver $point } else { lappend sinks $point }
  }
  foreach bterm [$net getBTerms] {
    set point [spare_centre [$bterm getBBox]]
    if {[$bterm getIoType] eq "INPUT"} { set driver $point } else { lappend sinks $point }
  }
  if {$driver eq ""} { continue }
  lassign $driver x0 y0
  foreach sink $sinks {
    lassign $sink x1 y1
    set dx [expr {abs($x1 - $x0)}]
    set dy [expr {abs($y1 - $y0)}]
    if {$dx + $dy <= $gate_radius} { continue }
    set sx [expr {$x1 >= $x0 ? 1 : -1}]
    set sy [expr {$y1 >= $y0 ? 1 : -1}]
    for {set along 0.0} {$along <= $dx + $dy} {set along [expr {$along + $step}]} {
      set run [expr {min($along, $dx)}]
      set rise [expr {min($along, $dy)}]
      foreach {x y} [list [expr {$x0 + $sx * $run}] [expr {$y0 + $sy * ($along - $run)}] \
                          [expr {$x0 + $sx * ($along - $rise)}] [expr {$y0 + $sy * $rise}]] {
        if {[spare_free $x $y $x $y]} { spare_cover $x $y }
      }
    }
  }
}

set ::spare(px) {}
set ::spare(py) {}
foreach point [dict values $::spare(bins)] {
  lappend ::spare(px) [lindex $point 0]
  lappend ::spare(py) [lindex $point 1]
}
# A place on the edge of a blocked area counts as free, and on the grade's
# top the south slot row's pins project onto the spine's edge, where no
# cluster can reach them within 240 um. Places that a box of 0.1 um round
# them does not fit are dropped.
set kept_x {}
set kept_y {}
set dropped 0
foreach x $::spare(px) y $::spare(py) {
  if {![spare_free [expr {$x - 0.05}] [expr {$y - 0.05}] [expr {$x + 0.05}] [expr {$y + 0.05}]]} { incr dropped; continue }
  lappend kept_x $x
  lappend kept_y $y
}
set ::spare(px) $kept_x
set ::spare(py) $kept_y
puts [format "Spares: %d places to cover, %d dropped on the edge of a blocked area" [llength $::spare(px)] $dropped]

# --------------------------------------------------------------------------
# Spread clusters
# --------------------------------------------------------------------------
# A Manhattan circle of radius r is a square in u = x + y, v = x - y, so the
# lattice of squares of side 2r covers the plane. Of sixteen offsets the one
# that needs the fewest squares is taken, and each cluster goes to the
# middle of the places in its square.
set pitch [expr {2.0 * $gate_radius}]
set best {}
foreach su {0.0 0.25 0.5 0.75} {
  foreach sv {0.0 0.25 0.5 0.75} {
    set squares [dict create]
    foreach x $::spare(px) y $::spare(py) {
      set u [expr {$x + $y}]
      set v [expr {$x - $y}]
      set key "[expr {round($u / $pitch - $su)}],[expr {round($v / $pitch - $sv)}]"
      if {[dict exists $squares $key]} {
        lassign [dict get $squares $key] u0 u1 v0 v1
        dict set squares $key [list [expr {min($u0, $u)}] [expr {max($u1, $u)}] [expr {min($v0, $v)}] [expr {max($v1, $v)}]]
      } else {
        dict set squares $key [list $u $u $v $v]
      }
    }
    if {$best eq "" || [dict size $squares] < [dict size $best]} { set best $squares }
  }
}

# Clusters: kind (spread, cover or the dense pattern), x, y, flop
set ::spare(clusters) {}
# A square whose middle has no free place within 240 um (on the grade's
# top, one over a slot column at the spine) gets no spread cluster; the
# cover clusters below serve its places from the nearest free rows.
dict for {key span} $best {
  lassign $span u0 u1 v0 v1
  set u [expr {($u0 + $u1) / 2.0}]
  set v [expr {($v0 + $v1) / 2.0}]
  set x [expr {($u + $v) / 2.0}]
  set y [expr {($u - $v) / 2.0}]
  if {[catch {spare_site $x $y} site]} {
    puts [format "Spares: no spread cluster for the square at %.1f %.1f, left to the cover clusters" $x $y]
    continue
  }
  lappend ::spare(clusters) [list spread {*}$site 0]
}

# Distances of every place to a point
proc spare_distances { cx cy } {
  return [lmap x $::spare(px) y $::spare(py) { expr {abs($x - $cx) + abs($y - $cy)} }]
}

proc spare_closer { distances cx cy } {
  return [lmap distance $distances x $::spare(px) y $::spare(py) { expr {min($distance, abs($x - $cx) + abs($y - $cy))} }]
}

proc spare_farthest { distances } {
  set far 0
  set index 0
  foreach distance $distances {
    if {$distance > [lindex $distances $far]} { set far $index }
    incr index
  }
  return $far
}

# Places that moving a cluster off a blocked area left uncovered get one
set distances [lmap x $::spare(px) { expr {1e9} }]
foreach cluster $::spare(clusters) {
  set distances [spare_closer $distances [lindex $cluster 1] [lindex $cluster 2]]
}
while {[lindex $distances [set far [spare_farthest $distances]]] > $gate_radius} {
  set cluster [list cover {*}[spare_site [lindex $::spare(px) $far] [lindex $::spare(py) $far]] 0]
  lappend ::spare(clusters) $cluster
  set distances [spare_closer $distances [lindex $cluster 1] [lindex $cluster 2]]
}

# A cluster goes if every place within its radius lies within the radius
# of another that stays, emptiest first.
set reach [lmap x $::spare(px) { expr {0} }]
set served {}
foreach cluster $::spare(clusters) {
  set near {}
  set index 0
  foreach distance [spare_distances [lindex $cluster 1] [lindex $cluster 2]] {
    if {$distance <= $gate_radius} { lappend near $index; lset reach $index [expr {[lindex $reach $index] + 1}] }
    incr index
  }
  lappend served $near
}
set order {}
set index 0
foreach near $served { lappend order [list $index [llength $near]]; incr index }
set order [lsort -integer -index 1 $order]
set dropped {}
foreach item $order {
  set index [lindex $item 0]
  set alone 0
  foreach place [lindex $served $index] {
    if {[lindex $reach $place] < 2} { set alone 1; break }
  }
  if {$alone} { continue }
  foreach place [lindex $served $index] { lset reach $place [expr {[lindex $reach $place] - 1}] }
  lappend dropped $index
}
foreach index [lsort -integer -decreasing $dropped] { set ::spare(clusters) [lreplace $::spare(clusters) $index $index] }
set dropped [llength $dropped]

set distances [lmap x $::spare(px) { expr {1e9} }]
set owners    [lmap x $::spare(px) { expr {-1} }]
set index 0
foreach cluster $::spare(clusters) {
  lassign $cluster -> cx cy
  set owners [lmap distance $distances owner $owners x $::spare(px) y $::spare(py) {
    expr {abs($x - $cx) + abs($y - $cy) < $distance ? $index : $owner}
  }]
  set distances [spare_closer $distances $cx $cy]
  incr index
}
set gate_reach [lindex $distances [spare_farthest $distances]]

# --------------------------------------------------------------------------
# Registers on ungated clocks
# --------------------------------------------------------------------------
# A spare flop joins the clock net of the nearest register whose clock no
# clock gate drives, so that the tree builder makes it a leaf among its
# neighbours.
proc spare_driver { net } {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[[$iterm getInst] getMaster] getName] }
  }
  return port
}

set ::spare(registers) {}
set gated [dict create]
foreach inst [$block getInsts] {
  set clock [$inst findITerm $::spare(flop_clock)]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || ![string match sg13g2_*df* [[$inst getMaster] getName]]} { continue }
  set net [$clock getNet]
  if {![dict exists $gated [$net getName]]} {
    dict set gated [$net getName] [string match $::spare(clock_gates) [spare_driver $net]]
  }
  if {[dict get $gated [$net getName]]} { continue }
  lappend ::spare(registers) [list {*}[spare_centre [$inst getBBox]] $net]
}
if {[llength $::spare(registers)] == 0} { error "spares: no register on an ungated clock" }

# Distance to the nearest such register, and its clock net
proc spare_register { x y } {
  set best {}
  foreach register $::spare(registers) {
    lassign $register rx ry net
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
  }
  return $best
}

# --------------------------------------------------------------------------
# Flops
# --------------------------------------------------------------------------
# Farthest place first: of the clusters within half the flop radius of it,
# the one nearest to a register takes a flop, until every place has a flop
# within the flop radius. A flop far from the registers of its clock would
# get a clock buffer of its own.
set register_reach [lmap cluster $::spare(clusters) { lindex [spare_register {*}[lrange $cluster 1 2]] 0 }]
set distances [lmap x $::spare(px) { expr {1e9} }]
set far 0
while {1} {
  set x [lindex $::spare(px) $far]
  set y [lindex $::spare(py) $far]
  set pick [lindex $owners $far]
  set index 0
  foreach cluster $::spare(clusters) reach $register_reach {
    lassign $cluster -> cx cy
    if {abs($cx - $x) + abs($cy - $y) <= $flop_radius / 2.0 && $reach < [lindex $register_reach $pick]} { set pick $index }
    incr index
  }
  lset ::spare(clusters) $pick 3 1
  set distances [spare_closer $distances [lindex $::spare(clusters) $pick 1] [lindex $::spare(clusters) $pick 2]]
  set far [spare_farthest $distances]
  if {[lindex $distances $far] <= $flop_radius} { break }
}
set flop_reach [lindex $distances $far]

# --------------------------------------------------------------------------
# Dense clusters
# --------------------------------------------------------------------------
# Near the modules that later changes are likeliest to touch: the cell of
# each pattern with the fewest clusters within the gate radius, and of
# those the farthest from any, takes one with a flop, for the given rounds
# and then in turn until the level has its minimum of spares.
set pattern_points [dict create]
foreach pattern $dense_patterns {
  set points {}
  foreach inst [$block getInsts] {
    if {[regexp -- $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
      lappend points [spare_centre [$inst getBBox]]
    }
  }
  if {[llength $points] == 0} { error "spares: no cell matches the dense pattern $pattern" }
  dict set pattern_points $pattern $points
  puts [format "Spares: %d cells match %s" [llength $points] $pattern]
}

proc spare_count { } {
  set count 0
  foreach cluster $::spare(clusters) {
    incr count [expr {[dict size $::spare(gates)] + [lindex $cluster 3]}]
  }
  return $count
}

# Global placement can leave a cell over a partition, far from any row
# that takes a cluster, so the candidates are tried in order.
proc spare_dense { pattern points radius } {
  set ranked {}
  foreach point $points {
    lassign $point x y
    set near 0
    set nearest 1e9
    foreach cluster $::spare(clusters) {
      lassign $cluster -> cx cy
      set distance [expr {abs($x - $cx) + abs($y - $cy)}]
      if {$distance <= $radius} { incr near }
      set nearest [expr {min($nearest, $distance)}]
    }
    lappend ranked [list $near [expr {-$nearest}] $x $y]
  }
  foreach candidate [lsort -integer -index 0 [lsort -real -index 1 $ranked]] {
    if {![catch {spare_site [lindex $candidate 2] [lindex $candidate 3]} site]} {
      lappend ::spare(clusters) [list $pattern {*}$site 1]
      return
    }
  }
  error "spares: no free place near any cell of $pattern"
}

for {set round 0} {$round < $dense_rounds} {incr round} {
  dict for {pattern points} $pattern_points { spare_dense $pattern $points $gate_radius }
}
while {[spare_count] < $min_cells} {
  if {[dict size $pattern_points] == 0} { error "spares: [spare_count] spares and no dense pattern to reach $min_cells" }
  dict for {pattern points} $pattern_points {
    if {[spare_count] < $min_cells} { spare_dense $pattern $points $gate_radius }
  }
}

# --------------------------------------------------------------------------
# Cells
# --------------------------------------------------------------------------
# Every input but the flop's clock is tied low, spread evenly over the
# cluster's tie cells, eight at most to each. The flop's reset is held
# asserted too, so that it holds 0 from power-up whatever its clock does.
# An ECO that takes the flop rewires its reset anyway.
set core_left [lindex $::spare(core) 0]
set dont_touch {}
set tie_nets {}
set flops 0
set flop_register 0.0
set ties 0
set index 0
foreach cluster $::spare(clusters) {
  lassign $cluster kind x y with_flop
  set prefix [format "spare_c%02d" $index]
  incr index

  # Places, row by row from the bottom, and fixed: detailed placement would
  # push a cluster among the buffers piled up at the spine's ends tens of
  # microns away. A cluster that would overlap an earlier one moves off it.
  lassign [spare_site $x $y] x y
  set first [spare_first_row $y]
  lappend ::spare(blocked) [list [expr {$x - $::spare(half_width)}] [spare_um [spare_row_bottom $first]] \
    [expr {$x + $::spare(half_width)}] [spare_um [spare_row_bottom [expr {$first + 3}]]]]
  lassign [spare_rows [spare_contents $with_flop]] rows widths
  set insts {}
  foreach cells $rows width $widths offset {0 1 2} {
    set left [expr {$core_left + round(($x - $width / 2.0 - $core_left) / $::spare(site)) * $::spare(site)}]
    set bottom [spare_row_bottom [expr {$first + $offset}]]
    foreach cell $cells {
      lassign $cell role master
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$role]
      $inst setOrient [dict get $::spare(row_orient) $bottom]
      $inst setLocation [spare_dbu $left] $bottom
      $inst setPlacementStatus FIRM
      set left [expr {$left + [spare_width $master]}]
      dict set insts $role $inst
    }
  }

  # Ties
  set pins {}
  dict for {role inst} $insts {
    if {[string match tie_* $role]} { continue }
    foreach pin [dict get $::spare(inputs) [[$inst getMaster] getName]] {
      if {$role eq "flop" && $pin eq $::spare(flop_clock)} { continue }
      lappend pins [$inst findITerm $pin]
    }
  }
  set count [expr {([llength $pins] + $::spare(tie_fanout) - 1) / $::spare(tie_fanout)}]
  for {set tie 0} {$tie < $count} {incr tie} {
    set net [odb::dbNet_create $block ${prefix}_lo$tie]
    [[dict get $insts tie_lo$tie] findITerm $::spare(tie_pin)] connect $net
    lappend tie_nets [$net getName]
    incr ties
  }
  set tie 0
  foreach iterm $pins {
    $iterm connect [$block findNet ${prefix}_lo[expr {$tie % $count}]]
    incr tie
  }

  if {$with_flop} {
    lassign [spare_register $x $y] reach net
    [[dict get $insts flop] findITerm $::spare(flop_clock)] connect $net
    set flop_register [expr {max($flop_register, $reach)}]
    incr flops
  }
  dict for {role inst} $insts {
    if {$role ne "flop"} { lappend dont_touch [$inst getName] }
  }
}

# The flops are left without dont_touch, since the tree builder stops on a
# dont_touch sink (ODB-0370).
global_connect
set_dont_touch [get_cells $dont_touch]
set_dont_touch [get_nets $tie_nets]

# --------------------------------------------------------------------------
# Summary
# --------------------------------------------------------------------------
set spread 0
set dense [dict create]
foreach cluster $::spare(clusters) {
  if {[lindex $cluster 0] in {spread cover}} { incr spread } else { dict incr dense [lindex $cluster 0] }
}
puts [format "Spares: %d clusters, %d spread (%d dropped as redundant) and %d dense" \
  [llength $::spare(clusters)] $spread $dropped [expr {[llength $::spare(clusters)] - $spread}]]
dict for {pattern count} $dense { puts [format "Spares: %d dense clusters at %s" $count $pattern] }
puts [format "Spares: %d gates, %d flops, %d tie cells, %d spares against a minimum of %d" \
  [expr {[llength $::spare(clusters)] * [dict size $::spare(gates)]}] $flops $ties [spare_count] $min_cells]
puts [format "Spares: largest distance at placement %.1f um to a gate cluster (radius %s), %.1f um to a flop (radius %s)" \
  $gate_reach $gate_radius $flop_reach $flop_radius]
puts [format "Spares: a spare flop lies %.1f um at most from a register of its clock" $flop_register]
puts [format "Spares: %.1f s" [expr {([clock milliseconds] - $start) / 1000.0}]]
