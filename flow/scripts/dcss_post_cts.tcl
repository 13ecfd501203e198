# ==========================================================================
# dcss_post_cts.tcl: clock taps and slot branches to one arrival, repair
# ==========================================================================
# The slots' registers see the arrival at their clock pin plus the slot's
# own tree, which its slow timing view gives as min and max clock tree
# path. The top's registers hang on a tap at each end of the spine. The
# slot branches and the two taps get delay cells ahead of their drivers,
# fixed in place, until each meets the latest of the three at the slow
# corner, by the middle of its registers' arrivals.

source [file join [file dirname [info script]] dcss_clock_places.tcl]
set most_delays 40
# ==========================================================================
# Slot tree delay from its view
# ==========================================================================
proc table_value { text template values slew } {
  set pattern [string map [list TEMPLATE $template] {lu_table_template\(TEMPLATE\)\s*\{[^\}]*index_1\s*\("([^"]+)"\)}]
  if {![regexp $pattern $text -> index]} {
    error "clock balance: no index of $template in the slot's view"
  }
  set index  [split [string map {" " ""} $index] ,]
  set values [split [string map {" " ""} $values] ,]
  for {set i 1} {$i < [llength $index]} {incr i} {
    if {$slew <= [lindex $index $i] || $i == [llength $index] - 1} {
      set x0 [lindex $index [expr {$i - 1}]]
      set x1 [lindex $index $i]
      set y0 [lindex $values [expr {$i - 1}]]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
  }
}

proc slot_tree_delay { slew } {
  set view ""
  foreach library $::env(SLOW_LIB_FILES) {
    if {[string match *slot_slow.lib $library]} { set view $library }
  }
  if {$view eq ""} { error "clock balance: no slow view of the slot" }
  set channel [open $view]
  set text [read $channel]
  close $channel
  set delays {}
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list KIND $kind] {timing_type\s*:\s*KIND\s*;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}]
    if {![regexp $pattern $text -> template values]} {
      error "clock balance: no $kind in $view"
    }
    lappend delays [table_value $text $template $values $slew]
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}

# ==========================================================================
# Mean arrivals
# ==========================================================================
proc slot_mean_arrival { } {
  set total 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set pin [get_pins [$inst getName]/core_clk]
    set total [expr {$total + [get_property $pin arrival_max_rise] + [slot_tree_delay [get_property $pin slew_max]]}]
    incr count
  }
  return [expr {$total / $count}]
}

# Middle of the arrivals at register clock pins in the tree below a net,
# through buffers and clock gates
proc tap_middle_arrival { net } {
  set arrivals {}
  set count 0
  set queue [list $net]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set gate [string match *lgcp* [[[$iterm getInst] getMaster] getName]]
      if {[get_property $pin is_register_clock] && !$gate} {
        lappend arrivals [get_property $pin arrival_max_rise]
        incr count
        continue
      }
      # The lane clocks' multiplexers pass the core clock in test mode only.
      if {![regexp {^sg13g2_(buf|inv|slgcp)_} [[[$iterm getInst] getMaster] getName]]} { continue }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
  }
  if {$count == 0} { error "clock balance: no registers below [$net getName]" }
  return [expr {([tcl::mathfunc::min {*}$arrivals] + [tcl::mathfunc::max {*}$arrivals]) / 2.0}]
}

# ==========================================================================
# Delay cells
# ==========================================================================
# The trunk is under dont_touch, so the cell and its input net are freed
# for the insertion and held again after it. Returns the new cell's name.
proc delay_before { name master } {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set feed [get_nets -of_objects [get_pins $name/A]]
  unset_dont_touch [get_cells $name]
  unset_dont_touch $feed
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $master -load_pins [list [get_pins $name/A]] \
    -location [list [microns $x] [microns $y]] -buffer_name ${name}_delay -net_name ${name}_delay
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set delay [$iterm getInst] }
  }
  fix_cell $delay [microns $x] [expr {[microns $y] + 1.0}]
  foreach cell [list $name [$delay getName]] { set_dont_touch [get_cells $cell] }
  set_dont_touch $feed
  set_dont_touch [get_nets -of_objects [get_pins $name/A]]
  return [$delay getName]
}

# Largest cell that does not overshoot the time missing; at the slow
# corner a delay gate adds 0.6 or 0.3 ns and a small buffer about 0.1 ns.
proc delay_master { missing } {
  if {$missing > 0.65} { return sg13g2_dlygate4sd3_1 }
  if {$missing > 0.35} { return sg13g2_dlygate4sd1_1 }
  return sg13g2_buf_1
}

# ==========================================================================
# Delays
# ==========================================================================
# Heads are the cells that the next delay goes ahead of.
set block [ord::get_db_block]
set heads [dict create slots {clock_slots_west clock_slots_east}]
foreach side {west east} {
  set names {}
  foreach inst [$block getInsts] {
    if {[regexp "^clock_tap_${side}_\\d+$" [$inst getName]]} { lappend names [$inst getName] }
  }
  set tap [lindex [lsort -dictionary $names] end]
  dict set heads $side $tap
  dict set tap_nets $side [[[$block findInst $tap] findITerm X] getNet]
}

set added 0
while {1} {
  estimate_parasitics -placement
  set arrival [dict create slots [slot_mean_arrival]]
  foreach side {west east} { dict set arrival $side [tap_middle_arrival [dict get $tap_nets $side]] }
  set target [tcl::mathfunc::max {*}[dict values $arrival]]
  puts [format "Clock balance: slots %.3f, west %.3f, east %.3f ns, %d delay cells" \
    [dict get $arrival slots] [dict get $arrival west] [dict get $arrival east] $added]
  set moved 0
  dict for {group time} $arrival {
    set gap [expr {$target - $time}]
    if {$gap < 0.07 || $added >= $most_delays} { continue }
    set names {}
    foreach head [dict get $heads $group] {
      lappend names [delay_before $head [delay_master $gap]]
      incr added
    }
    dict set heads $group $names
    set moved 1
  }
  if {!$moved} { break }
}
detailed_placement

source [file join [file dirname [info script]] post_cts.tcl]
