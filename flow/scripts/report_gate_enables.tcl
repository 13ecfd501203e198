# ==========================================================================
# report_gate_enables.tcl: setup slack of each clock gate's enable
# ==========================================================================
# The slow corner's setup slack at the enable pin of every clock gate of the
# final layout, from its own extraction: the gate's clock leads its
# registers by the gate-to-register insertion, so an enable has less time
# than a register beside it. Writes one line a gate to GATE_ENABLES and a
# summary line; stops on a layout without gates or a gate without a timed
# enable.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
foreach scene [sta::scenes] {
  read_spef -corner [$scene name] $::env(RESULTS_DIR)/6_final_[$scene name].spef
}

set out [open $::env(GATE_ENABLES) w]
puts $out "gate\tsetup_slack_slow_ns"
set worst ""
set count 0
foreach inst [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] {
  set name [get_full_name $inst]
  set paths [find_timing_paths -to [get_pins $name/GATE] -path_delay max -corner slow]
  if {[llength $paths] == 0} { error "report_gate_enables: no timed path to $name/GATE" }
  set slack [get_property [lindex $paths 0] slack]
  puts $out [format "%s\t%.3f" $name $slack]
  if {$worst eq "" || $slack < $worst} { set worst $slack }
  incr count
}
close $out
if {$count == 0} { error "report_gate_enables: no clock gate" }
puts [format "clock gate enables: %d gates, worst setup slack %.3f ns at the slow corner" $count $worst]
