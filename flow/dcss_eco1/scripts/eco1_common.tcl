# ==========================================================================
# eco1_common.tcl: snapshots and name lookup for the ECO stages
# ==========================================================================

# ==========================================================================
# Snapshots
# ==========================================================================
# A snapshot holds every cell (master, origin, orientation) and every
# signal net (pins, wire digest) of the loaded design. Fillers are kept
# apart, since every refill places and names them anew.

proc eco1_net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list PORT [$bterm getName]]
  }
  return [lsort $pins]
}

proc eco1_wire_digest { net } {
  set wire [$net getWire]
  if { $wire eq "NULL" } { return none }
  set data {}
  set count [$wire length]
  for { set i 0 } { $i < $count } { incr i } {
    lappend data [$wire getOpcode $i] [$wire getData $i]
  }
  return "$count:[zlib crc32 $data]"
}

proc eco1_write_snapshot { path } {
  set block [ord::get_db_block]
  set stream [open $path w]
  foreach inst [$block getInsts] {
    set kind [expr { [[$inst getMaster] isFiller] ? "filler" : "cell" }]
    puts $stream [list $kind [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  foreach net [$block getNets] {
    if { [$net getSigType] in { POWER GROUND } } { continue }
    puts $stream [list net [$net getName] [eco1_net_pins $net] [eco1_wire_digest $net]]
  }
  close $stream
}

# Returns a dict with the keys cell, filler and net, each a dict by name.
proc eco1_read_snapshot { path } {
  set snapshot [dict create cell {} filler {} net {}]
  set stream [open $path]
  while { [gets $stream line] >= 0 } {
    set kind [lindex $line 0]
    dict set snapshot $kind [lindex $line 1] [lrange $line 2 end]
  }
  close $stream
  if { [dict size [dict get $snapshot cell]] == 0 } {
    error "snapshot $path holds no cells"
  }
  return $snapshot
}

# ==========================================================================
# Changes against a snapshot
# ==========================================================================
# Cells added, removed, resized and moved (fillers aside), nets added,
# removed, with other pins and with other wires.

proc eco1_changes { start } {
  set block [ord::get_db_block]
  set changes [dict create]
  foreach key { added removed resized moved nets_added nets_removed nets_repinned nets_rerouted } {
    dict set changes $key {}
  }
  set start_cells [dict get $start cell]
  set start_nets  [dict get $start net]

  set present [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isFiller] } { continue }
    set name [$inst getName]
    dict set present $name 1
    if { ![dict exists $start_cells $name] } {
      dict lappend changes added $name
      continue
    }
    lassign [dict get $start_cells $name] master x y orient
    if { [[$inst getMaster] getName] ne $master } { dict lappend changes resized $name }
    if { [list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient] } {
      dict lappend changes moved $name
    }
  }
  foreach name [dict keys $start_cells] {
    if { ![dict exists $present $name] } { dict lappend changes removed $name }
  }

  set present [dict create]
  foreach net [$block getNets] {
    if { [$net getSigType] in { POWER GROUND } } { continue }
    set name [$net getName]
    dict set present $name 1
    if { ![dict exists $start_nets $name] } {
      dict lappend changes nets_added $name
      if { [$net getWire] ne "NULL" } { dict lappend changes nets_rerouted $name }
      continue
    }
    lassign [dict get $start_nets $name] pins digest
    if { [eco1_net_pins $net] ne $pins } { dict lappend changes nets_repinned $name }
    if { [eco1_wire_digest $net] ne $digest } { dict lappend changes nets_rerouted $name }
  }
  foreach name [dict keys $start_nets] {
    if { ![dict exists $present $name] } { dict lappend changes nets_removed $name }
  }
  return $changes
}

# Fillers of the snapshot that are gone or stand elsewhere now
proc eco1_filler_changes { start } {
  set block [ord::get_db_block]
  set now [dict create]
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isFiller] } {
      dict set now [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  set changed 0
  dict for {name place} [dict get $start filler] {
    if { ![dict exists $now $name] || [dict get $now $name] ne $place } { incr changed }
  }
  return [list [dict size [dict get $start filler]] [dict size $now] $changed]
}

# ==========================================================================
# Names
# ==========================================================================
# The database keeps escaped names (g_lane\[0\]), and its lookups take
# them with or without the backslashes. A hit must still be the name that
# was asked for once both are unescaped.

proc eco1_same_name { asked found } {
  return [expr { [string map {\\ {}} $asked] eq [string map {\\ {}} $found] }]
}

proc eco1_find_inst { name } {
  set inst [[ord::get_db_block] findInst $name]
  if { $inst eq "NULL" || ![eco1_same_name $name [$inst getName]] } { return NULL }
  return $inst
}

proc eco1_find_net { name } {
  set net [[ord::get_db_block] findNet $name]
  if { $net eq "NULL" || ![eco1_same_name $name [$net getName]] } { return NULL }
  return $net
}

# Violations in a report of the router
proc eco1_violations { path } {
  if { ![file exists $path] } { error "no violation report $path" }
  set stream [open $path]
  set count [regexp -all -line {^violation type:} [read $stream]]
  close $stream
  return $count
}

# Line of a stage summary
proc eco1_line { stream label args } {
  puts $stream [format "%-28s %s" $label [join $args]]
}
