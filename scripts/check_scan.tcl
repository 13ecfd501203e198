# ==========================================================================
# check_scan.tcl: scan chains of a layout against their list
# ==========================================================================
# Run in the layout tool with CHECK_DB, CHECK_CHAINS (scan_chains.txt),
# CHECK_LIBS and CHECK_SDC (functional mode) in the environment. Follows each chain from its scan_in port through
# buffers and inverter pairs, and exits 1 where a chain differs from the
# list, is inverted, or ends on a synchronizer's first stage.

read_db $::env(CHECK_DB)
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_sdc $::env(CHECK_SDC)
set block [ord::get_db_block]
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

# Next scan data pins or scan_out ports from a net, with their polarity
proc loads { net inverted } {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} { continue }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "SCD"} {
      lappend found [list [string map {\\ {}} [$inst getName]] $inverted]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      lappend found {*}[loads [[$inst findITerm X] getNet] $inverted]
    } elseif {[string match sg13g2_inv* $master]} {
      lappend found {*}[loads [[$inst findITerm Y] getNet] [expr {!$inverted}]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { lappend found [list [$bterm getName] $inverted] }
  }
  return $found
}

# Chains as listed
set chains {}
set in [open $::env(CHECK_CHAINS)]
foreach line [split [read $in] \n] {
  if {[regexp {^chain (\S+) (\S+) (\S+) (\d+)} $line -> input output clock count]} {
    set current [list $input $output $clock $count]
    dict set chains $current {}
  } elseif {$line ne "" && ![string match "#*" $line]} {
    dict lappend chains $current $line
  }
}
close $in
rule [expr {[dict size $chains] > 0}] "[dict size $chains] chains listed"

dict for {key flops} $chains {
  lassign $key input output clock count
  set net [[$block findBTerm $input] getNet]
  set traced {}
  set end ""
  set inverted 0
  while {1} {
    set next [loads $net 0]
    if {[llength $next] != 1} { set end "a fanout of [llength $next] after [llength $traced] flops"; break }
    lassign [lindex $next 0] name flip
    if {$flip} { set inverted 1 }
    if {$name eq $output} { set end $name; break }
    lappend traced $name
    set net [[[$block findInst [string map {[ \\[ ] \\]} $name]] findITerm Q] getNet]
  }
  rule [expr {$end eq $output && !$inverted}] "$input reaches $output without inversion ($end)"
  rule [expr {$traced eq $flops && [llength $flops] == $count}] "$input holds the [llength $flops] listed flops in order"
  rule [expr {![string match *stage1_q* [lindex $traced end]]}] "$input ends on [lindex $traced end]"
  set clocks {}
  foreach name $traced {
    set pin [get_pins "[string map {[ \\[ ] \\]} $name]/CLK"]
    foreach found [get_property $pin clocks] { lappend clocks [get_name $found] }
  }
  rule [expr {[lsort -unique $clocks] eq [list $clock]}] "$input flops are clocked by $clock alone"
}

exit $failed
