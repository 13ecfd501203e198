# ==========================================================================
# flat_clock.tcl: clock arrivals over the top and its partitions
# ==========================================================================
# Run in the layout tool with FLAT_SLOT_NETLIST, FLAT_SLOT_SPEF,
# FLAT_TOP_NETLIST, FLAT_TOP_SPEF, FLAT_SDC, FLAT_SLOW_LIBS, FLAT_FAST_LIBS
# and FLAT_REPORT in the environment; the SPEF names lack the corner's
# suffix (_slow.spef, _fast.spef). Both routed netlists are linked into one
# design, each slot gets the slot's parasitics, and every register's
# clock arrival (midway between early and late, in ns, as the port budgets
# take it) is summed up by clock and by level. The worst paths follow in the
# log.

define_corners slow fast
foreach lib $::env(FLAT_SLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FLAT_FAST_LIBS) { read_liberty -corner fast $lib }
read_verilog $::env(FLAT_SLOT_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design dcss

foreach corner {slow fast} {
  read_spef -corner $corner $::env(FLAT_TOP_SPEF)_$corner.spef
  foreach slot {u_slot0 u_slot1 u_slot2 u_slot3} {
    read_spef -corner $corner -path $slot $::env(FLAT_SLOT_SPEF)_$corner.spef
  }
}
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

set report [open $::env(FLAT_REPORT) w]
proc line { text } {
  puts $text
  puts $::report $text
}

line [format "%-10s %-6s %-8s %6s %8s %8s %8s %8s" clock corner level pins min mean max spread]
foreach clock [all_clocks] {
  set name [get_name $clock]
  dict for {corner pins} [::clock_arrival::sinks $name] {
    set groups [dict create all {}]
    dict for {pin time} $pins {
      set level [expr {[regexp {^(u_slot\d)/} [get_full_name $pin] -> slot] ? $slot : "top"}]
      dict lappend groups $level $time
      dict lappend groups all $time
    }
    foreach level [lsort [dict keys $groups]] {
      set times [dict get $groups $level]
      set low  [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      line [format "%-10s %-6s %-8s %6d %8.3f %8.3f %8.3f %8.3f" $name $corner $level [llength $times] \
        $low $mean $high [expr {$high - $low}]]
    }
  }
}

# Slack over both levels
foreach scene [sta::scenes] {
  line [format "flat %-6s setup %8.3f  hold %8.3f" [$scene name] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
close $report

# Worst paths over both levels
foreach scene [sta::scenes] {
  report_checks -scene [$scene name] -path_delay min -group_path_count 5 -format end
  report_checks -scene [$scene name] -path_delay min -fields {slew cap fanout}
  report_checks -scene [$scene name] -path_delay max -group_path_count 5 -format end
}
