# ==========================================================================
# flat_timing.tcl: flat timing of the top with its four slots
# ==========================================================================
# One corner a session, with the settings in FLAT_* variables of the
# environment. Before the layout is extracted, FLAT_STEP=estimate writes
# each level's netlist and placement-estimated SPEF for the report step.
# The report exits 1 on a missed limit and 2 where a figure is missing.

proc setting { name } {
  if { ![info exists ::env($name)] || [string trim $::env($name)] eq "" } {
    puts "flat_timing: $name is not set"
    exit 2
  }
  return [string trim $::env($name)]
}

proc need_file { path } {
  if { ![file exists $path] } {
    puts "flat_timing: missing $path"
    exit 2
  }
  return $path
}

set corner [setting FLAT_CORNER]
foreach library [setting FLAT_LIBS] {
  read_liberty [need_file $library]
}

# ==========================================================================
# Estimated parasitics of one level
# ==========================================================================
if { [setting FLAT_STEP] eq "estimate" } {
  read_db [need_file [setting FLAT_DB]]
  source [need_file [setting FLAT_RC]]
  estimate_parasitics -placement -spef_file [setting FLAT_SPEF_OUT]
  write_verilog [setting FLAT_NETLIST_OUT]
  exit 0
}

# ==========================================================================
# Flat design
# ==========================================================================
read_verilog [need_file [setting FLAT_SLOT_NETLIST]]
read_verilog [need_file [setting FLAT_DCSS_NETLIST]]
link_design dcss

read_spef [need_file [setting FLAT_DCSS_SPEF]]
set slot_spef [need_file [setting FLAT_SLOT_SPEF]]
foreach slot {0 1 2 3} {
  read_spef -path u_slot$slot $slot_spef
}

# The port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc [need_file [setting FLAT_SDC]]
set_propagated_clock [all_clocks]

# ==========================================================================
# Arrivals
# ==========================================================================
# Latest arrival at a pin for the rising edge of a clock, rise or fall,
# from the source of the clock, latency included.
proc late_arrival { pin clock } {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  set latest ""
  foreach line [split $text "\n"] {
    if { ![regexp "^\\s*\\($clock \\^\\)\\s+r\\s+(\\S+):(\\S+)\\s+f\\s+(\\S+):(\\S+)" $line -> rise_early rise_late fall_early fall_late] } {
      continue
    }
    foreach value [list $rise_late $fall_late] {
      if { [string is double -strict $value] && ($latest eq "" || $value > $latest) } {
        set latest $value
      }
    }
  }
  return $latest
}

# Table rows and the verdict
set rows {}
set missed 0
set unknown 0

proc row { name value limit sense } {
  global rows missed unknown
  if { $value eq "" } {
    set verdict "NO DATA"
    incr unknown
    set shown "--"
  } else {
    set shown [format %.3f $value]
    if { ($sense eq "max" && $value > $limit) || ($sense eq "min" && $value < $limit) } {
      set verdict "MISSED"
      incr missed
    } else {
      set verdict "met"
    }
  }
  set bound [expr { $sense eq "max" ? "<= $limit" : ">= $limit" }]
  lappend rows [format "  %-44s %10s %10s   %s" $name $shown $bound $verdict]
}

proc bit_of { name } {
  if { [regexp {write_gray_q\\?\[(\d+)\\?\]} $name -> bit] || [regexp {stage1_q\\?\[(\d+)\\?\]} $name -> bit] } {
    return $bit
  }
  return ""
}

# ==========================================================================
# Gray-coded pointer buses
# ==========================================================================
# For each bit, the datapath runs from the launching register's clock pin
# to the synchronizer's D pin. The spread is the latest D arrival minus the
# earliest over the bits, each measured from the launching edge at the
# lane clock's source, so the launch latency counts.
foreach lane {0 1 2 3} {
  set clock lane${lane}_clk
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
  foreach bit {0 1 2 3 4} {
    if { ![dict exists $launches $bit] || ![dict exists $captures $bit] } {
      continue
    }
    set launch [late_arrival [get_pins [get_full_name [dict get $launches $bit]]/CLK] $clock]
    set capture [late_arrival [get_pins [get_full_name [dict get $captures $bit]]/D] $clock]
    if { $launch eq "" || $capture eq "" } {
      continue
    }
    lappend delays [expr { $capture - $launch }]
    lappend arrivals $capture
  }

  # A bus with a bit missing can't be judged.
  set delay ""
  set spread ""
  if { [llength $delays] == 5 } {
    set delay [tcl::mathfunc::max {*}$delays]
    set spread [expr { [tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals] }]
  }
  row "lane $lane Gray pointer, datapath delay (ns)" $delay 6.0 max
  row "lane $lane Gray pointer, bit-to-bit spread (ns)" $spread 1.5 max
}

# ==========================================================================
# Clock trees
# ==========================================================================
# Sinks are the clock pins of the rising-edge registers, the slots'
# included, and of the SRAMs. Clock gates are no sinks. Insertion is the
# latest arrival, skew the latest minus the earliest of those arrivals.
set srams [get_cells -quiet -hierarchical -filter "ref_name =~ RM_IHPSG13*"]

proc tree { clock insertion_limit skew_limit } {
  global srams
  set sinks {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if { [string match "sg13g2_*lgcp*" [get_property $cell ref_name]] } {
      continue
    }
    dict set sinks [get_full_name $pin] $pin
  }
  foreach sram $srams {
    foreach name {A_CLK B_CLK} {
      foreach pin [get_pins -quiet [get_full_name $sram]/$name] {
        dict set sinks [get_full_name $pin] $pin
      }
    }
  }

  set arrivals {}
  foreach pin [dict values $sinks] {
    set arrival [late_arrival $pin $clock]
    if { $arrival ne "" } {
      lappend arrivals $arrival
    }
  }
  set insertion ""
  set skew ""
  if { [llength $arrivals] > 0 } {
    set insertion [tcl::mathfunc::max {*}$arrivals]
    set skew [expr { $insertion - [tcl::mathfunc::min {*}$arrivals] }]
  }
  row "$clock insertion delay, [llength $arrivals] sinks (ns)" $insertion $insertion_limit max
  row "$clock skew (ns)" $skew $skew_limit max
}

tree core_clk 5.1 0.8
foreach lane {0 1 2 3} {
  tree lane${lane}_clk 2.7 0.5
}

# ==========================================================================
# Worst slack
# ==========================================================================
proc worst { sense } {
  with_output_to_variable text [list report_worst_slack -$sense -digits 4]
  if { [regexp {worst slack\s+(?:max\s+|min\s+)?(-?[0-9.]+)} $text -> slack] } {
    return $slack
  }
  return ""
}

row "setup WNS (ns)" [worst max] 0.0 min
row "hold WNS (ns)" [worst min] 0.0 min

# ==========================================================================
# Table
# ==========================================================================
set lines [list "Flat timing of dcss, $corner corner, parasitics: [setting FLAT_SOURCE]" ""]
lappend lines [format "  %-44s %10s %10s   %s" check value limit verdict]
lappend lines {*}$rows
lappend lines ""
if { $unknown > 0 } {
  lappend lines "FAIL: $unknown figures could not be computed, $missed limits missed"
} elseif { $missed > 0 } {
  lappend lines "FAIL: $missed limits missed"
} else {
  lappend lines "PASS: every limit met"
}

set table [join $lines "\n"]
puts $table
set report [open [setting FLAT_REPORT] w]
puts $report $table
close $report

if { $unknown > 0 } {
  exit 2
}
exit [expr { $missed > 0 }]
