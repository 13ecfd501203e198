# ==========================================================================
# slot_post_cts.tcl: SRAM read clocks ahead of their capture registers
# ==========================================================================
# 150 MHz grade (plan section 8.7). An SRAM's read leaves 0.5 to 1.0 ns of
# the 6.667 ns cycle for wire, gates and skew, and the tree builder clocks
# each SRAM with the registers around it. Each SRAM clock pin that launches
# read data (G150_SRAM_PINS) is therefore taken off its leaf and driven by
# a buffer of its own from the tree net whose arrival lets the pin lead the
# mean arrival of the registers that capture its data by G150_SRAM_ADVANCE
# ns at the slow corner. Write ports of the two-port SRAMs keep their leaf.
# Then the released post-CTS hook sets the port budgets on the built tree
# and repairs timing. Stops on a pin that can't reach the advance.

set ::clock_tree_built 1
read_sdc $::env(RESULTS_DIR)/1_2_yosys.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set advance $::env(G150_SRAM_ADVANCE)
set low     [expr {$advance - $::env(G150_SRAM_TOLERANCE)}]
set high    [expr {$advance + $::env(G150_SRAM_TOLERANCE)}]
set master  [[ord::get_db] findMaster $::env(G150_SRAM_BUFFER)]
if {$master eq "NULL"} { error "g150: no master $::env(G150_SRAM_BUFFER)" }

proc rise_arrival {pin} {
  set value [get_property [get_pins $pin] arrival_max_rise]
  if {$value eq "" || $value eq "INF" || $value eq "-INF"} { error "g150: no clock arrival at $pin" }
  return $value
}

# Mean clock arrival of the registers that capture a macro's read data
proc capture_mean {macro} {
  set clocks {}
  foreach cell [get_cells -of_objects [get_fanout -from [get_pins $macro/*DOUT*] -endpoints_only -flat]] {
    if {[get_property $cell is_macro]} continue
    foreach pin [get_pins -of_objects $cell -filter "is_register_clock == 1"] {
      lappend clocks [rise_arrival [get_full_name $pin]]
    }
  }
  if {![llength $clocks]} { error "g150: no capture register of $macro" }
  return [list [expr {[tcl::mathop::+ {*}$clocks] / [llength $clocks]}] [llength $clocks]]
}

set report [open $::env(REPORTS_DIR)/g150_sram_clock.txt w]
puts $report "pin\tarrival_before\tcapture_mean\tcaptures\ttree_net\ttree_arrival\tarrival_after\tlead"
set index 0
foreach pin_name $::env(G150_SRAM_PINS) {
  set macro [file dirname $pin_name]
  set term  [$block findITerm $pin_name]
  if {$term eq "NULL"} { error "g150: no pin $pin_name" }
  set leaf_net [$term getNet]
  set before [rise_arrival $pin_name]
  lassign [capture_mean $macro] mean captures
  set target [expr {$mean - $advance}]

  # Tree nets above the leaf with the pin's polarity, deepest first
  set net $leaf_net
  set inversions 0
  set feeds {}
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set in_terms [lmap t [$cell getITerms] { expr {[$t isInputSignal] ? $t : [continue]} }]
    if {[llength $in_terms] != 1} break
    if {$net ne $leaf_net && $inversions % 2 == 0} { lappend feeds [list $net $cell "[$cell getName]/[[$driver getMTerm] getName]"] }
    if {[string match "sg13g2_inv*" [[$cell getMaster] getName]]} { incr inversions }
    set net [[lindex $in_terms 0] getNet]
    if {$net eq "NULL"} break
  }

  # The pin's own buffer, beside the driver of its feed, which drives the
  # wire to the pin. The first feed that leaves room for the branch is
  # tried, and the next one up while the pin still lags the advance.
  set name "g150_sram_clkbuf_$index"
  set inst [odb::dbInst_create $block $master $name]
  set out  [odb::dbNet_create $block "g150_sram_clk_$index"]
  $out setSigType CLOCK
  [$inst findITerm X] connect $out
  $term disconnect
  $term connect $out
  incr index
  set chosen ""
  foreach feed $feeds {
    lassign $feed feed_net feed_cell feed_pin
    set feed_at [rise_arrival $feed_pin]
    if {$chosen eq "" && $feed_at + $::env(G150_SRAM_BRANCH) > $target} continue
    set chosen $feed_net
    lassign [$feed_cell getLocation] x y
    $inst setLocation $x [expr {$y + round(3.78 * $dbu)}]
    $inst setPlacementStatus PLACED
    set input [$inst findITerm A]
    if {[$input getNet] ne "NULL"} { $input disconnect }
    $input connect $feed_net
    estimate_parasitics -placement
    set lead [expr {[lindex [capture_mean $macro] 0] - [rise_arrival $pin_name]}]
    puts [format "g150: %s from %s (%.3f ns): leads by %.3f ns" $pin_name [$feed_net getName] $feed_at $lead]
    if {$lead >= $advance - 0.05} break
  }
  if {$chosen eq ""} { error "g150: no tree net $advance ns ahead of the captures of $pin_name" }

  # A leaf that now drives nothing goes
  if {[llength [lmap t [$leaf_net getITerms] { expr {[$t isInputSignal] ? $t : [continue]} }]] == 0} {
    set leaf [[$leaf_net getFirstOutput] getInst]
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $leaf_net
  }
  lappend placed [list $pin_name $before $mean $captures [$chosen getName] $feed_at]
}

detailed_placement
estimate_parasitics -placement
foreach row $placed {
  lassign $row pin_name before mean captures feed feed_at
  set after [rise_arrival $pin_name]
  set lead  [expr {$mean - $after}]
  puts $report [format "%s\t%.3f\t%.3f\t%d\t%s\t%.3f\t%.3f\t%.3f" $pin_name $before $mean $captures $feed $feed_at $after $lead]
  puts [format "g150: %s leads its %d capture registers by %.3f ns (was %.3f)" $pin_name $captures $lead [expr {$mean - $before}]]
  if {$lead < $low || $lead > $high} {
    close $report
    error "g150: $pin_name leads by $lead ns, outside $low to $high"
  }
}
close $report

# The released hook: port budgets on the built tree, repair, legalization
source $::env(G150_RELEASED_POST_CTS)
