# ==========================================================================
# report_common.tcl: slack, clock and area summary of a stage
# ==========================================================================
# Sourced by the stage reports after the design and its parasitics are
# loaded; writes the summary to the file named by summary_file.

proc captured { args } {
  sta::redirect_string_begin
  catch { uplevel 1 $args }
  return [sta::redirect_string_end]
}

proc summary_line { text } {
  puts $text
  puts $::summary_channel $text
}

# Before the tree the clocks stay ideal, and their latency is left out.
proc report_summary { stage { built 1 } } {
  set ::summary_channel [open $::summary_file w]
  summary_line "[[ord::get_db_block] getName] at $stage"
  if {$built} { set_propagated_clock [all_clocks] }

  # Slack at each corner
  summary_line [format "%-8s %10s %10s %10s %10s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
  foreach scene [sta::scenes] {
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold  [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    set setup_total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]
    set hold_total  [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]
    summary_line [format "%-8s %10.3f %10.3f %10.3f %10.3f" [$scene name] \
      [expr {min($setup, 0.0)}] $setup_total [expr {min($hold, 0.0)}] $hold_total]
    summary_line [format "%-8s %10.3f %21.3f   (worst slack)" "" $setup $hold]
  }

  # Clock latency and skew at each corner
  foreach scene [expr {$built ? [sta::scenes] : {}}] {
    set text [captured report_clock_latency -scenes [$scene name] -digits 3]
    foreach line [split $text \n] {
      if {[regexp {^Clock|latency$|skew$|^rise} [string trim $line]]} { summary_line "[$scene name]  $line" }
    }
  }

  # Clock pins of macros against the registers
  foreach inst [expr {$built ? [[ord::get_db_block] getInsts] : {}}] {
    if {![[$inst getMaster] isBlock]} { continue }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![regexp {^(A_|B_)?CLK$|core_clk} [[$iterm getMTerm] getName]]} { continue }
      if {[$iterm getNet] eq "NULL"} { continue }
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      foreach scene [sta::scenes] {
        set text [captured report_arrival -scene [$scene name] -digits 3 [get_pins $pin]]
        if {[regexp {\^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
          summary_line [format "%-8s clock arrival %-40s %7.3f %7.3f" [$scene name] $pin $early $late]
        }
      }
    }
  }

  set text [captured report_design_area]
  summary_line [string trim $text]
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match *fill* [$master getName]]} { incr cells }
  }
  summary_line "standard cells (no fill) $cells"
  close $::summary_channel
}
