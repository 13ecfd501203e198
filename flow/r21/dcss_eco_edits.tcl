# ==========================================================================
# dcss_eco_edits.tcl: release 2.1 edits on release 2.0's top
# ==========================================================================
# Starts from release 2.0's final DEF and rewires the spare cells and pins
# that the edit list names. No cell is added, moved or resized; fill,
# taps, supply grids and clock trees stay. The changed nets lose their
# wires and are routed in a session of their own.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)

# Start
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(R21_START_DEF)
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cells_before [llength [$block getInsts]]
set summary [open $::env(WORK_HOME)/eco_summary.txt w]
proc note { text } {
  puts $text
  puts $::summary $text
}

# ==========================================================================
# PLL keep-out
# ==========================================================================
# Release 2.0's final DEF carries the keep-out's placement blockage but not
# its routing obstructions, which the flow's database holds and its DEF
# leaves out. They are made again on every layer below TopMetal2, so that
# no new wire enters the keep-out and the final database holds them.
set die [$block getDieArea]
set keepout {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] == [$die xMin]} { lappend keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
}
if {[llength $keepout] != 1} { error "[llength $keepout] placement blockages at the die's west edge, expected the keep-out alone" }
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}[lindex $keepout 0]
}
note "PLL keep-out obstructions: 6, at [lindex $keepout 0]"

# ==========================================================================
# Metal5 kept off the slots' spine-side SRAMs
# ==========================================================================
# The final database of release 2.0 holds no obstruction over the slots,
# so those of its routing (plan 8.3) are made again for this routing.
set layer  [[ord::get_db_tech] findLayer Metal5]
set margin [expr {round($::env(R2_SRAM_MARGIN) * $dbu)}]
set channel [open $::env(R2_SLOT_DEF)]
set text [read $channel]
close $channel
if {![regexp {\n\s*-\s+u_int_state/u_macro\s+(\S+)\s+\+\s+FIXED\s+\(\s*(\d+)\s+(\d+)\s*\)\s+(\S+)} $text -> master x y orient]} {
  error "u_int_state/u_macro not found in $::env(R2_SLOT_DEF)"
}
regexp {UNITS\s+DISTANCE\s+MICRONS\s+(\d+)} $text -> slot_dbu
set channel [open $::env(R2_SRAM_LEF)]
set lef [read $channel]
close $channel
if {![regexp "MACRO\\s+$master\\s.*?SIZE\\s+(\\S+)\\s+BY\\s+(\\S+)" $lef -> width height]} {
  error "no SIZE of $master in $::env(R2_SRAM_LEF)"
}
set scale [expr {double($dbu) / $slot_dbu}]
set sram [odb::Rect]
$sram init [expr {round($x * $scale)}] [expr {round($y * $scale)}] \
  [expr {round($x * $scale + $width * $dbu)}] [expr {round($y * $scale + $height * $dbu)}]

set keepout [open $::env(OBJECTS_DIR)/metal5_keepout.txt w]
set obstructions {}
foreach slot [$block getInsts] {
  if {![[$slot getMaster] isBlock]} { continue }
  set box [odb::Rect]
  $box init [$sram xMin] [$sram yMin] [$sram xMax] [$sram yMax]
  [$slot getTransform] apply $box
  set bounds [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  lappend obstructions [odb::dbObstruction_create $block $layer {*}$bounds]
  puts $keepout "[$slot getName] $bounds"
}
close $keepout
if {[llength $obstructions] != 4} { error "[llength $obstructions] slot instances, expected 4" }
note "Metal5 obstructions over the slots' spine-side SRAMs: [llength $obstructions]"

# ==========================================================================
# Edits
# ==========================================================================
set channel [open $::env(R21_EDITS)]
set rows [split [read $channel] "\n"]
close $channel
set pins 0
set nets {}
foreach row $rows {
  if {$row eq "" || [string index $row 0] eq "#"} { continue }
  lassign [split $row "\t"] kind instance cell pin from to
  switch $kind {
    pin {
      set inst [$block findInst $instance]
      if {$inst eq "NULL"} { error "no instance $instance" }
      if {[[$inst getMaster] getName] ne $cell} { error "$instance is no $cell" }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} { error "no pin $instance/$pin" }
      set now [$iterm getNet]
      set now_name [expr {$now eq "NULL" ? "open" : [$now getName]}]
      if {$now_name ne $from} { error "$instance/$pin is on $now_name, the edit list says $from" }
      set net [$block findNet $to]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $to]
        $net setSigType SIGNAL
      }
      if {$now ne "NULL"} { $iterm disconnect }
      $iterm connect $net
      incr pins
    }
    net {
      lappend nets $to
    }
    spare - tie - kind {
    }
    default {
      error "edit list row not read: $row"
    }
  }
}
note "pins reconnected: $pins, nets to route: [llength $nets]"

# Wires of every net whose pins changed
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "no net $name after the edits" }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# The trigger crosses the slots, where no spare buffer stands, in one
# wire: wider and three times as far from its neighbours as a plain wire,
# its capacitance and delay stay within the driver's limits.
create_ndr -name r21_crossing -width {Metal2:Metal5 *1.5} -spacing {Metal2:Metal5 *3}
assign_ndr -ndr r21_crossing -net $::env(R21_CROSSING_NET)

# ==========================================================================
# Patched layout
# ==========================================================================
set cells_after [llength [$block getInsts]]
if {$cells_after != $cells_before} { error "cells before $cells_before, after $cells_after" }
set channel [open $::env(OBJECTS_DIR)/eco_nets.txt w]
puts $channel [join $nets "\n"]
close $channel
write_def $::env(OBJECTS_DIR)/eco_patched.def
note "cells: $cells_after, as at the start"
close $summary
