# ==========================================================================
# g150_paths.tcl: worst setup path to each endpoint
# ==========================================================================

proc setting { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    puts "g150_paths: $name is not set"
    exit 2
  }
  return [string trim $::env($name)]
}
proc need_file { path } {
  if { ![file isfile $path] || [file size $path] == 0 } {
    puts "g150_paths: missing $path"
    exit 2
  }
  return $path
}

foreach library [setting PATHS_LIBS] { read_liberty [need_file $library] }
foreach netlist [setting PATHS_NETLISTS] { read_verilog [need_file $netlist] }
link_design [setting PATHS_TOP]
foreach {instance path} [setting PATHS_SPEFS] {
  if { $instance eq "-" } {
    read_spef [need_file $path]
  } else {
    read_spef -path $instance [need_file $path]
  }
}
set ::clock_tree_built 1
read_sdc [need_file [setting PATHS_SDC]]
set_propagated_clock [all_clocks]

set out [setting PATHS_REPORT]
set count [setting PATHS_COUNT]
set slack_max [setting PATHS_SLACK_MAX]
with_output_to_variable text {
  report_checks -path_delay max -group_path_count $count -endpoint_path_count 1 -unique_paths_to_endpoint \
    -slack_max $slack_max -format full_clock_expanded -fields {input_pins fanout} -digits 3
}
set channel [open $out w]
puts $channel $text
close $channel
with_output_to_variable wns { report_worst_slack -max -digits 3 }
puts "g150_paths: $wns"
puts "g150_paths: done"
