# ==========================================================================
# dcss_scan.tcl: scan chains of the top, one clock domain each
# ==========================================================================
# The slots' chains run inside the slots on scan_in[0] to scan_in[15].

set scan_plan {
  lane0_clk {16}
  lane1_clk {17}
  lane2_clk {18}
  lane3_clk {19}
  hclk      {20}
  core_clk  {21 22 23}
}
set scan_ends south
source [file join [file dirname [info script]] scan_stitch.tcl]
