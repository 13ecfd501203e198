# ==========================================================================
# incontext_timing.tcl: flat timing on per-instance parasitics
# ==========================================================================
# Exit 1 on a missed limit, 2 where a file, figure or section is missing.

proc setting { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    puts "incontext_timing: $name is not set"
    exit 2
  }
  return [string trim $::env($name)]
}

proc need_file { path } {
  if { ![file isfile $path] || [file size $path] == 0 } {
    puts "incontext_timing: missing $path"
    exit 2
  }
  return $path
}

proc give_up { text } {
  puts "incontext_timing: $text"
  exit 2
}

set lanes {0 1 2 3}

# Limits, as flat timing's
set wns_limit   0.0
set tree_limits {core_clk {5.1 0.8} lane0_clk {2.7 0.5} lane1_clk {2.7 0.5} lane2_clk {2.7 0.5} lane3_clk {2.7 0.5}}
set gray_delay  6.0
set gray_spread 1.5

set mode    [setting TIMING_MODE]
set corner  [setting TIMING_CORNER]
set folder  [setting TIMING_OUT]
set figures {}

lappend figures [join [list limit slack $wns_limit -] "\t"]
foreach {clock limit} $tree_limits {
  lappend figures [join [list limit $clock {*}$limit] "\t"]
}
lappend figures [join [list limit gray $gray_delay $gray_spread] "\t"]

# ==========================================================================
# Flat design
# ==========================================================================

proc input_row { label path {detail ""} } {
  set stamp [clock format [file mtime $path] -format {%Y-%m-%d %H:%M}]
  lappend ::figures [join [list input $label "$path ($stamp$detail)"] "\t"]
}

# The SPEF must be the level's own; its capacitance unit carries the
# corner's RC scale, so it is shown with the inputs.
proc spef_header { path level } {
  set channel [open $path]
  set header [read $channel 4096]
  close $channel
  if { ![regexp {\*DESIGN\s+"([^"]+)"} $header -> design] || $design ne $level } {
    give_up "$path is no SPEF of $level"
  }
  if { ![regexp -line {^\*C_UNIT\s+(\S+\s+\S+)} $header -> unit] } {
    give_up "$path has no capacitance unit"
  }
  return $unit
}

foreach library [setting TIMING_LIBS] {
  read_liberty [need_file $library]
}
read_verilog [need_file [setting TIMING_SLOT_NETLIST]]
read_verilog [need_file [setting TIMING_TOP_NETLIST]]
link_design dcss
input_row "slot netlist" [setting TIMING_SLOT_NETLIST]
input_row "dcss netlist" [setting TIMING_TOP_NETLIST]

set top_spef [need_file [setting TIMING_TOP_SPEF]]
set top_unit [spef_header $top_spef dcss]
set slot_spefs [setting TIMING_SLOT_SPEFS]
if { [llength $slot_spefs] % 2 != 0 } {
  give_up "TIMING_SLOT_SPEFS must pair each instance with its SPEF"
}
dict for {instance path} $slot_spefs {
  need_file $path
  dict set units $instance [spef_header $path slot]
}
set instances [dict keys $slot_spefs]
set slots [lmap cell [get_cells -quiet -filter "ref_name == slot" *] { get_full_name $cell }]
if { [lsort $slots] ne [lsort $instances] } {
  give_up "the top holds slots [lsort $slots], SPEFs are given for [lsort $instances]"
}
read_spef $top_spef
input_row "dcss SPEF, $corner" $top_spef ", C_UNIT $top_unit"
dict for {instance path} $slot_spefs {
  read_spef -path $instance $path
  input_row "$instance SPEF, $corner" $path ", C_UNIT [dict get $units $instance]"
}
set level_names [concat top $instances]

# ==========================================================================
# Parasitics
# ==========================================================================
# Unconnected pins (the 2P SRAMs' unused read data, an unused port bit)
# are listed as unannotated drivers; a driver of a net with loads must
# have its wires.
with_output_to_variable annotation [list report_parasitic_annotation -report_unannotated]
if { ![regexp {Found \d+ unannotated drivers} $annotation] } {
  give_up "parasitic annotation report unparsed"
}
set bare {}
set partial 0
set listed 0
foreach line [split $annotation "\n"] {
  if { [regexp {^Found (\d+) partially unannotated drivers} $line -> partial] } {
    set listed 0
    continue
  }
  if { [regexp {^Found \d+ unannotated drivers} $line] } {
    set listed 1
    continue
  }
  set name [string trim $line]
  if { !$listed || $name eq "" } {
    continue
  }
  set driver [get_pins -quiet $name]
  if { [llength $driver] == 0 } {
    set driver [get_ports -quiet $name]
  }
  if { [llength $driver] == 0 } {
    lappend bare "$name (not found)"
    continue
  }
  foreach net [get_nets -quiet -of_objects $driver] {
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if { [llength $loads] > 0 } {
      lappend bare $name
    }
  }
}
if { [llength $bare] > 0 } {
  puts "incontext_timing: drivers without parasitics: [lrange $bare 0 9]"
}
if { [llength $bare] > 0 || $partial > 0 } {
  give_up "[llength $bare] drivers of loaded nets without parasitics, $partial partially annotated"
}

# The port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc [need_file [setting TIMING_SDC]]
set_propagated_clock [all_clocks]

set clock_names [lmap clock [all_clocks] { get_name $clock }]
foreach name [setting TIMING_CLOCKS] {
  if { $name ni $clock_names } {
    give_up "the $mode constraints define no $name"
  }
}

proc shown { value } {
  if { $value eq "" } {
    return --
  }
  return [format %.3f $value]
}

# Verdict of figures against their upper limits
proc judge { args } {
  set verdict met
  foreach {value limit} $args {
    if { $value eq "" } {
      return "NO DATA"
    }
    if { $limit ne "" && $value > $limit } {
      set verdict MISSED
    }
  }
  return $verdict
}

# ==========================================================================
# Slack
# ==========================================================================
set path_report [open [file join $folder paths.txt] w]
foreach {sense check} {max setup min hold} {
  with_output_to_variable text [list report_worst_slack -$sense -digits 4]
  set worst ""
  regexp "worst slack $sense (-?\[0-9.\]+)" $text -> worst
  with_output_to_variable text [list report_tns -$sense -digits 4]
  set total ""
  regexp "tns $sense (-?\[0-9.\]+)" $text -> total

  with_output_to_variable text [list report_checks -path_delay $sense -sort_by_slack -group_path_count 1 -digits 3]
  set start ""
  set end ""
  set slack ""
  set group ""
  regexp -line {^Startpoint: (\S+)} $text -> start
  regexp -line {^Endpoint: (\S+)} $text -> end
  regexp -line {^Path Group: (.+)$} $text -> group
  regexp -line {^\s*(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text -> slack
  if { $start eq "" || $end eq "" || $slack eq "" } {
    give_up "no worst $check path"
  }
  puts $path_report "Worst $check path, $mode mode, $corner corner\n$text"

  if { $worst eq "" || $total eq "" } {
    set verdict "NO DATA"
  } elseif { $worst < $wns_limit } {
    set verdict MISSED
  } else {
    set verdict met
  }
  lappend figures [join [list slack $check [shown $worst] [shown $total] $verdict \
    "$start -> $end ([string trim $group])" [format %+.3f $slack]] "\t"]
}
close $path_report

# ==========================================================================
# Endpoints
# ==========================================================================
# Worst setup and hold slack of every constrained endpoint, with the
# startpoint of that path, for the comparison of the two extractions.
set endpoint_report [open [file join $folder endpoints.tsv] w]
set constrained 0
foreach pin [sta::endpoints] {
  set name [get_full_name $pin]
  set row [list $name]
  foreach sense {max min} {
    set worst ""
    set start --
    foreach path_end [find_timing_paths -to $pin -path_delay $sense -group_path_count 1] {
      set slack [get_property $path_end slack]
      if { $worst eq "" || $slack < $worst } {
        set worst $slack
        set start [get_full_name [get_property $path_end startpoint]]
      }
    }
    lappend row [expr { $worst eq "" ? "--" : [format %.4f $worst] }] $start
  }
  if { [lindex $row 1] ne "--" || [lindex $row 3] ne "--" } {
    puts $endpoint_report [join $row "\t"]
    incr constrained
  }
}
close $endpoint_report
if { $constrained == 0 } {
  give_up "no constrained endpoint"
}
lappend figures [join [list endpoints $constrained] "\t"]

# ==========================================================================
# Arrivals
# ==========================================================================
# Latest arrival at a pin for each clock's rising edge, rise or fall, from
# the source of the clock, latency included: {clock ns}.
proc late_arrivals { pin } {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  set found {}
  foreach line [split $text "\n"] {
    if { ![regexp {^\s*\((\S+) \^\)\s+r\s+(\S+):(\S+)\s+f\s+(\S+):(\S+)} $line -> clock rise_early rise_late fall_early fall_late] } {
      continue
    }
    foreach value [list $rise_late $fall_late] {
      if { [string is double -strict $value] && (![dict exists $found $clock] || $value > [dict get $found $clock]) } {
        dict set found $clock $value
      }
    }
  }
  return $found
}

# ==========================================================================
# Clock trees
# ==========================================================================
# Sinks are the clock pins of the edge-triggered registers, the slots'
# included, and of the SRAMs; clock gates are latches and no sinks.
set sinks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach sram [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13*"] {
  foreach pin [get_pins -quiet -of_objects $sram -filter "name =~ *_CLK && name !~ *BIST*"] {
    dict set sinks [get_full_name $pin] $pin
  }
}

set tree {}
dict for {name pin} $sinks {
  set level top
  regexp {^(u_slot\d)/} $name -> level
  dict for {clock arrival} [late_arrivals $pin] {
    dict lappend tree $clock [list $level $arrival]
  }
}

foreach clock $clock_names {
  if { ![dict exists $tree $clock] } {
    give_up "$clock reaches no register"
  }
  set groups [dict create all {}]
  foreach sink [dict get $tree $clock] {
    lassign $sink level arrival
    dict lappend groups all $arrival
    dict lappend groups $level $arrival
  }
  if { $clock eq "core_clk" } {
    foreach level $level_names {
      if { ![dict exists $groups $level] } {
        give_up "core_clk reaches no register of $level"
      }
    }
  }

  foreach level [concat all $level_names] {
    if { ![dict exists $groups $level] } {
      continue
    }
    set times [dict get $groups $level]
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
    set skew [expr { $high - $low }]
    set verdict -
    if { $level eq "all" && [dict exists $tree_limits $clock] } {
      lassign [dict get $tree_limits $clock] insertion_limit skew_limit
      set verdict [judge $high $insertion_limit $skew $skew_limit]
    }
    lappend figures [join [list clock $clock $level [llength $times] \
      [shown $low] [shown $mean] [shown $high] [shown $skew] $verdict] "\t"]
  }
}

# ==========================================================================
# Gray-coded pointer buses
# ==========================================================================
# Each lane buffer's write pointer crosses to core_clk through a two-stage
# synchronizer in the aligner. For each bit, the datapath runs from the
# launching register's clock pin to the synchronizer's D pin. The spread
# is the latest D arrival minus the earliest over the bits, each measured
# from the launching edge at the clock's source, so the launch latency
# counts. In shift mode core_clk launches them too.
proc bit_of { name } {
  if { [regexp {write_gray_q\\?\[(\d+)\\?\]} $name -> bit] || [regexp {stage1_q\\?\[(\d+)\\?\]} $name -> bit] } {
    return $bit
  }
  return ""
}

foreach lane $lanes {
  set launches {}
  foreach cell [get_cells -quiet u_lane_buffer${lane}*write_gray_q*] {
    dict set launches [bit_of [get_full_name $cell]] $cell
  }
  set captures {}
  foreach cell [get_cells -quiet u_lane_aligner*u_gray_sync*stage1_q*] {
    set name [get_full_name $cell]
    if { [regexp {g_lane\\?\[(\d+)\\?\]} $name -> synchronizer_lane] && $synchronizer_lane == $lane } {
      dict set captures [bit_of $name] $cell
    }
  }

  set delays {}
  set arrivals {}
  set launch_clocks {}
  foreach bit {0 1 2 3 4} {
    if { ![dict exists $launches $bit] || ![dict exists $captures $bit] } {
      continue
    }
    set launch_times [late_arrivals [get_pins [get_full_name [dict get $launches $bit]]/CLK]]
    if { [dict size $launch_times] != 1 } {
      continue
    }
    lassign $launch_times clock launch
    set capture_times [late_arrivals [get_pins [get_full_name [dict get $captures $bit]]/D]]
    if { ![dict exists $capture_times $clock] } {
      continue
    }
    set capture [dict get $capture_times $clock]
    lappend delays [expr { $capture - $launch }]
    lappend arrivals $capture
    lappend launch_clocks $clock
  }

  # A bus with a bit missing, or launched by two clocks, can't be judged.
  set delay ""
  set spread ""
  set launch_clocks [lsort -unique $launch_clocks]
  if { [llength $delays] == 5 && [llength $launch_clocks] == 1 } {
    set delay [tcl::mathfunc::max {*}$delays]
    set spread [expr { [tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals] }]
  }
  lappend figures [join [list gray $lane [expr { $launch_clocks eq "" ? "--" : [join $launch_clocks ,] }] \
    [shown $delay] [shown $spread] [judge $delay $gray_delay $spread $gray_spread]] "\t"]
}

# ==========================================================================
# Figures
# ==========================================================================
set report [open [file join $folder figures.tsv] w]
puts $report [join $figures "\n"]
close $report

set missed 0
set unknown 0
puts "In-context timing of dcss, $mode mode, $corner corner"
foreach row $figures {
  set fields [split $row "\t"]
  set section [lindex $fields 0]
  if { $section in {limit endpoints} } {
    continue
  }
  puts "  [join $fields {  }]"
  set verdict [lindex $fields end]
  if { $section eq "slack" } {
    set verdict [lindex $fields 4]
  }
  switch -- $verdict {
    MISSED    { incr missed }
    "NO DATA" { incr unknown }
  }
}
if { $unknown > 0 } {
  puts "incontext_timing: $unknown figures could not be computed"
  exit 2
}
puts "incontext_timing: $mode $corner, $missed limits missed"
exit [expr { $missed > 0 }]
