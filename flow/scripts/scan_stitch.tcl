# ==========================================================================
# scan_stitch.tcl: scan chains by clock domain and location
# ==========================================================================
# Sourced by a level's scan script after the first global placement, with
# scan_plan holding each clock and the scan_in bits of its chains and
# scan_ends the edge (north or south) that holds the scan ports. Writes the
# chains in shift order to scan_chains.txt in the level's work folder.

set block [ord::get_db_block]

# Flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} { continue }
  set clocks {}
  foreach clock [get_property [get_pins [$inst getName]/CLK] clocks] { lappend clocks [get_name $clock] }
  if {[llength $clocks] != 1} {
    utl::error FLW 1 "Scan: [$inst getName] is clocked by '$clocks', not by one clock"
  }
  dict lappend domains $clocks $inst
}
foreach clock [dict keys $domains] {
  if {![dict exists $scan_plan $clock]} { utl::error FLW 2 "Scan: no chain for the clock $clock" }
}

# Order of a chain
# Flops go along the west half of the chain's stripe in bands of four rows,
# in a serpentine away from the ports' edge, and back along the east half,
# so that both ends lie near the ports.
proc chain_order { flops ends } {
  set band [expr {4 * 3.78 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set flops [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
  }}} $flops]
  set half [expr {[llength $flops] / 2}]
  set order {}
  set away [expr {$ends eq "north" ? {-1 1} : {1 -1}}]
  foreach part [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] direction $away {
    set keyed {}
    foreach inst $part {
      lassign [$inst getLocation] x y
      set row [expr {int($y / $band)}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list [expr {$direction * $row}] $along $inst]
    }
    foreach item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] { lappend order [lindex $item 2] }
  }
  return $order
}

# The first stage of a synchronizer must not end a chain, where the tester
# would read it straight: the last other flop takes its place.
proc synchronizer_last { order } {
  if {![string match *stage1_q* [[lindex $order end] getName]]} { return $order }
  for {set index [expr {[llength $order] - 2}]} {$index >= 0} {incr index -1} {
    if {![string match *stage1_q* [[lindex $order $index] getName]]} {
      set inst [lindex $order $index]
      return [concat [lreplace $order $index $index] [list $inst]]
    }
  }
  utl::error FLW 3 "Scan: a chain holds synchronizer stages alone"
}

proc output_net { inst } {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties each scan output low: the tie cell goes, and the port takes
# the chain's last flop.
proc drive_port { port net } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set inst [$iterm getInst]
      if {[string match sg13g2_tie* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    $bterm disconnect
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
  }
  $bterm connect $net
}

# Chains
set listing [open $::env(WORK_HOME)/scan_chains.txt w]
puts $listing "# scan chains of [$block getName], each from scan_in to scan_out in shift order"
puts $listing "# chain INPUT OUTPUT CLOCK FLOPS, then one flop a line, named as in the netlist"
foreach {clock bits} $scan_plan {
  if {![dict exists $domains $clock]} { utl::error FLW 4 "Scan: no flop on the clock $clock" }
  set flops [dict get $domains $clock]
  set count [llength $bits]

  # Stripes of equal count from west to east, one a chain
  set flops [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
  }}} $flops]
  set size [expr {([llength $flops] + $count - 1) / $count}]
  if {$size > 1000} { utl::error FLW 5 "Scan: chains of $size flops on $clock" }

  foreach bit $bits {
    set stripe [lrange $flops 0 [expr {$size - 1}]]
    set flops  [lrange $flops $size end]
    set order  [synchronizer_last [chain_order $stripe $scan_ends]]

    set input [$block findBTerm "scan_in\[$bit\]"]
    set net [$input getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$bit\]"]
      $input connect $net
    }
    foreach inst $order {
      [$inst findITerm SCD] connect $net
      set net [output_net $inst]
    }
    drive_port "scan_out\[$bit\]" $net

    puts $listing "chain scan_in\[$bit\] scan_out\[$bit\] $clock [llength $order]"
    foreach inst $order { puts $listing [string map {\\ {}} [$inst getName]] }
    puts "Scan: chain $bit on $clock, [llength $order] flops"
  }
}
close $listing
