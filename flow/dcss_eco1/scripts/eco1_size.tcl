# ==========================================================================
# eco1_size.tcl: sizes of the ECO's new gates on the routed wires
# ==========================================================================
# The copied gates come at the sizes that synthesis chose for its own
# netlist, and some now drive wires across four lanes. With the release's
# cells held (eco1_freeze.tcl), only new cells can change here, and only
# in size, so that the release's timing ECO that follows has little left
# to buffer. The session times the routed layout on its own extraction,
# scaled to each corner, as that ECO does.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO1_SIZE_DB)
source $::env(LAYER_PARASITICS_FILE)

set summary [open $::env(WORK_HOME)/eco1_size_summary.txt w]
set corner_spef [file normalize [file dirname [info script]]/../../../scripts/corner_spef.sh]

set ::clock_tree_built 1
read_sdc $::env(ECO1_SIZE_SDC)
set_propagated_clock [all_clocks]

proc extract_corners { tag } {
  set nominal $::env(OBJECTS_DIR)/eco1_size_$tag.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $nominal
  exec $::corner_spef $nominal $::env(OBJECTS_DIR)/eco1_size_$tag
  foreach scene [sta::scenes] {
    read_spef -corner [$scene name] $::env(OBJECTS_DIR)/eco1_size_${tag}_[$scene name].spef
  }
}

proc worst { min_max } {
  set worst ""
  foreach scene [sta::scenes] {
    set slack [sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]
    if { $worst eq "" || $slack < $worst } { set worst $slack }
  }
  return $worst
}

proc note { text } {
  puts $text
  puts $::summary $text
}

# ==========================================================================
# Sizing
# ==========================================================================
extract_corners before
note [format "before   setup %8.3f  hold %8.3f" [worst max] [worst min]]

set block [ord::get_db_block]
set sizes [dict create]
foreach inst [$block getInsts] {
  dict set sizes [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
global_route -start_incremental

# A new gate that misses and drives a long net, across the lanes, gets a
# buffer behind it; the kit has no larger size of most such gates. The
# repair's own buffering sees the wires still to be routed as longer than
# they come out, and buffers many more nets than need it.
set buffered 0
foreach net [$block getNets] {
  set name [$net getName]
  if { ![string match eco1_n* $name] } { continue }
  set driver [get_pins -of_objects [get_nets $name] -filter "direction == output"]
  if { [get_property [get_nets $name] capacitance] < $::env(ECO1_SIZE_LOAD_PF) } { continue }
  if { [get_property $driver slack_max] >= 0 } { continue }
  insert_buffer -buffer_cell sg13g2_buf_4 -net $name -buffer_name eco1_drive -net_name eco1_drive
  incr buffered
}

repair_timing -setup -sequence size -setup_margin 0.1

# A release repeater on a path that misses and drives a long wire, such
# as the frame length bits that cross the die to the aligner, is given
# its largest size where the sites beside it are free, so that it keeps
# its place.
proc overlaps { inst x0 y0 x1 y1 } {
  foreach other [[ord::get_db_block] getInsts] {
    if { $other eq $inst } { continue }
    set box [$other getBBox]
    if { [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0 } { return 1 }
  }
  return 0
}

set grown 0
set seen [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 200 -slack_max 0] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] ne "output" } { continue }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if { $inst eq "NULL" || [dict exists $seen [$inst getName]] || ![$inst isDoNotTouch] } { continue }
    dict set seen [$inst getName] 1
    set master [[$inst getMaster] getName]
    if { ![regexp {^sg13g2_(inv|buf)_(\d+)$} $master -> kind size] } { continue }
    if { [get_property [get_nets -of_objects $pin] capacitance] < $::env(ECO1_SIZE_WIRE_PF) } { continue }
    set larger [[ord::get_db] findMaster sg13g2_${kind}_8]
    if { $size >= 8 || $larger eq "NULL" } { continue }
    set box [$inst getBBox]
    set x1 [expr { [$box xMin] + [$larger getWidth] }]
    if { [overlaps $inst [$box xMax] [$box yMin] $x1 [$box yMax]] } { continue }
    $inst setDoNotTouch 0
    replace_cell [$inst getName] sg13g2_${kind}_8
    $inst setDoNotTouch 1
    incr grown
  }
}
note "release repeaters given their largest size in place: $grown"
detailed_placement

# Nets of every new or resized cell are routed again.
set nets [dict create]
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $sizes $name] && [dict get $sizes $name] eq [[$inst getMaster] getName] } { continue }
  if { [dict exists $sizes $name] } { incr resized }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } { continue }
    dict set nets [$net getName] $net
  }
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if { $wire ne "NULL" } { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco1_size_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect

extract_corners after
note [format "after    setup %8.3f  hold %8.3f  buffers %d, cells resized %d, nets routed again %d" \
  [worst max] [worst min] $buffered $resized [dict size $nets]]
close $summary
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3 -corner slow \
  > $::env(REPORTS_DIR)/eco1_size_paths.rpt

write_db $::env(RESULTS_DIR)/$::env(ECO1_SIZE_DB)
