# ==========================================================================
# eco1_edit.tcl: netlist change and dead-gate sweep of the ECO
# ==========================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco1_common.tcl]
load_design eco1_1_start.odb eco1_1_start.sdc

set block [ord::get_db_block]
set db    [ord::get_db]

# ==========================================================================
# Edit list
# ==========================================================================
# The list is read in a safe interpreter, so that it sets nothing but its
# own four variables.

set reader [interp create -safe]
interp invokehidden $reader source $::env(ECO1_EDITS)
foreach name { eco_add_cells eco_add_nets eco_connect eco_reconnect } {
  if { ![$reader eval [list info exists $name]] } {
    error "$::env(ECO1_EDITS) does not set $name"
  }
  set $name [$reader eval [list set $name]]
}
interp delete $reader

# Every name is looked up before anything changes, and all misses are
# reported together.
set faults    {}
set new_cells [dict create]
set new_nets  [dict create]

foreach entry $eco_add_cells {
  lassign $entry name master_name
  set master [$db findMaster $master_name]
  if { [llength $entry] != 2 } {
    lappend faults "eco_add_cells: '$entry' is not {name master}"
  } elseif { $master eq "NULL" } {
    lappend faults "eco_add_cells: no master $master_name for $name"
  } elseif { [eco1_find_inst $name] ne "NULL" || [dict exists $new_cells $name] } {
    lappend faults "eco_add_cells: cell $name exists already"
  } else {
    dict set new_cells $name $master
  }
}

foreach name $eco_add_nets {
  if { [eco1_find_net $name] ne "NULL" || [dict exists $new_nets $name] } {
    lappend faults "eco_add_nets: net $name exists already"
  } else {
    dict set new_nets $name 1
  }
}

proc known_net { name } {
  return [expr { [dict exists $::new_nets $name] || [eco1_find_net $name] ne "NULL" }]
}

set used_pins [dict create]
foreach entry $eco_connect {
  lassign $entry cell pin net
  if { [llength $entry] != 3 } {
    lappend faults "eco_connect: '$entry' is not {cell pin net}"
    continue
  }
  if { ![dict exists $new_cells $cell] } {
    lappend faults "eco_connect: $cell is no new cell"
  } elseif { [[dict get $new_cells $cell] findMTerm $pin] eq "NULL" } {
    lappend faults "eco_connect: [[dict get $new_cells $cell] getName] has no pin $pin ($cell)"
  } elseif { [dict exists $used_pins $cell/$pin] } {
    lappend faults "eco_connect: $cell/$pin is connected twice"
  }
  dict set used_pins $cell/$pin 1
  if { ![known_net $net] } { lappend faults "eco_connect: no net $net ($cell/$pin)" }
}

foreach entry $eco_reconnect {
  lassign $entry cell pin net
  if { [llength $entry] != 3 } {
    lappend faults "eco_reconnect: '$entry' is not {cell pin net}"
    continue
  }
  set inst [eco1_find_inst $cell]
  if { $inst eq "NULL" } {
    lappend faults "eco_reconnect: no cell $cell"
  } elseif { [$inst findITerm $pin] eq "NULL" } {
    lappend faults "eco_reconnect: $cell has no pin $pin"
  }
  if { ![known_net $net] } { lappend faults "eco_reconnect: no net $net ($cell/$pin)" }
}

if { [llength $faults] > 0 } {
  foreach fault $faults { puts "ECO1 EDIT FAULT: $fault" }
  error "[llength $faults] entries of $::env(ECO1_EDITS) do not match the database"
}

# ==========================================================================
# Netlist change
# ==========================================================================

remove_fillers

foreach name [dict keys $new_nets] {
  odb::dbNet_create $block $name
}
dict for {name master} $new_cells {
  odb::dbInst_create $block $master $name
}

proc net_of { name } {
  if { [dict exists $::new_nets $name] } { return [$::block findNet $name] }
  return [eco1_find_net $name]
}

foreach entry $eco_connect {
  lassign $entry cell pin net
  [[$block findInst $cell] findITerm $pin] connect [net_of $net]
}

# Pins moved to their new nets; the nets they leave seed the sweep.
set moved_pins {}
set seeds      {}
foreach entry $eco_reconnect {
  lassign $entry cell pin net
  set iterm [[eco1_find_inst $cell] findITerm $pin]
  set old [$iterm getNet]
  set old_name [expr { $old eq "NULL" ? "-" : [$old getName] }]
  $iterm disconnect
  $iterm connect [net_of $net]
  lappend moved_pins [list [[$iterm getInst] getName] $pin $old_name [[net_of $net] getName]]
  if { $old ne "NULL" } { lappend seeds $old_name }
}

global_connect

# ==========================================================================
# Dead gates
# ==========================================================================
# A gate is dead when none of its outputs has a sink but antenna diodes.
# Registers, macros, clock-tree cells, physical cells, fixed or dont_touch
# cells and the new cells always stay.

proc is_diode { inst } {
  return [expr { [[$inst getMaster] getType] eq "CORE_ANTENNACELL" }]
}

proc sink_count { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && ![is_diode [$iterm getInst]] } { incr count }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] in { OUTPUT INOUT } } { incr count }
  }
  return $count
}

proc driver_count { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } { incr count }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] in { INPUT INOUT } } { incr count }
  }
  return $count
}

proc kept_reason { inst } {
  set master [$inst getMaster]
  if { [dict exists $::new_cells [$inst getName]] } { return "new cell" }
  if { [$master isBlock] }                          { return "macro" }
  if { [$master isSequential] }                     { return "register" }
  if { [$master getType] ne "CORE" }                { return "physical cell" }
  if { [$inst isDoNotTouch] }                       { return "dont_touch" }
  if { [$inst getPlacementStatus] in { FIRM LOCKED FIXED COVER } } { return "fixed" }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "CLOCK" } { return "clock tree" }
  }
  return ""
}

# A net with nothing on it but diodes goes, diodes and all.
set removed_diodes {}
proc clear_net { name } {
  set net [$::block findNet $name]
  if { $net eq "NULL" || [llength [$net getBTerms]] > 0 } { return }
  foreach iterm [$net getITerms] {
    if { ![is_diode [$iterm getInst]] } { return }
  }
  foreach iterm [$net getITerms] {
    set diode [$iterm getInst]
    lappend ::removed_diodes [list [$diode getName] [[$diode getMaster] getName]]
    odb::dbInst_destroy $diode
  }
  lappend ::removed_nets $name
  odb::dbNet_destroy $net
}

set removed_cells {}
set removed_nets  {}
set kept_cells    [dict create]
set queue $seeds
while { [llength $queue] > 0 } {
  set queue [lassign $queue name]
  set net [$block findNet $name]
  if { $net eq "NULL" || [sink_count $net] > 0 } { continue }

  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } { continue }
    set inst [$iterm getInst]
    set reason [kept_reason $inst]
    if { $reason ne "" } {
      dict set kept_cells [$inst getName] $reason
      continue
    }
    set live 0
    set inputs {}
    set outputs {}
    foreach pin [$inst getITerms] {
      set pin_net [$pin getNet]
      if { $pin_net eq "NULL" || [$pin_net getSigType] in { POWER GROUND } } { continue }
      if { [$pin isOutputSignal] } {
        if { [sink_count $pin_net] > 0 } { set live 1 }
        lappend outputs [$pin_net getName]
      } else {
        lappend inputs [$pin_net getName]
      }
    }
    if { $live } { continue }
    lappend removed_cells [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    foreach output $outputs { clear_net $output }
    lappend queue {*}$inputs
  }
  clear_net $name
}

# ==========================================================================
# Checks
# ==========================================================================
# Each new net has exactly one driver and a sink, each net that gained a
# pin keeps one driver, and no input of a new cell is left open.

foreach name [dict keys $new_nets] {
  set net [$block findNet $name]
  if { [driver_count $net] != 1 || [sink_count $net] == 0 } {
    lappend faults "new net $name: [driver_count $net] drivers, [sink_count $net] sinks"
  }
}
foreach entry [concat $eco_connect $eco_reconnect] {
  set net [net_of [lindex $entry 2]]
  if { $net eq "NULL" } {
    lappend faults "net [lindex $entry 2] of [lindex $entry 0] was swept away"
  } elseif { [driver_count $net] != 1 } {
    lappend faults "net [$net getName]: [driver_count $net] drivers"
  }
}
foreach name [dict keys $new_cells] {
  foreach iterm [[$block findInst $name] getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] eq "NULL" } {
      lappend faults "new cell $name: input [[$iterm getMTerm] getName] is open"
    }
  }
}
if { [llength $faults] > 0 } {
  foreach fault $faults { puts "ECO1 EDIT FAULT: $fault" }
  error "the edited netlist has [llength $faults] faults"
}

# ==========================================================================
# Summary
# ==========================================================================

set summary [open $::env(WORK_HOME)/eco1_edit_summary.txt w]
eco1_line $summary "edit list" $::env(ECO1_EDITS)
eco1_line $summary "cells added" [dict size $new_cells]
eco1_line $summary "cells removed" [llength $removed_cells]
eco1_line $summary "antenna diodes removed" [llength $removed_diodes]
eco1_line $summary "nets added" [dict size $new_nets]
eco1_line $summary "nets removed" [llength $removed_nets]
eco1_line $summary "pins moved" [llength $moved_pins]
puts $summary ""
dict for {name master} $new_cells {
  eco1_line $summary "added" $name [$master getName]
}
foreach cell $removed_cells    { eco1_line $summary "removed" {*}$cell }
foreach diode $removed_diodes  { eco1_line $summary "removed diode" {*}$diode }
foreach pin $moved_pins {
  lassign $pin cell name old new
  eco1_line $summary "moved pin" "$cell/$name" "$old -> $new"
}
dict for {name reason} $kept_cells { eco1_line $summary "kept, drives nothing" $name "($reason)" }
foreach name $removed_nets     { eco1_line $summary "removed net" $name }
close $summary

write_db $::env(RESULTS_DIR)/eco1_2_edit.odb
