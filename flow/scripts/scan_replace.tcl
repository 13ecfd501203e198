# ==========================================================================
# scan_replace.tcl: scan flops in place of the plain ones
# ==========================================================================
# Runs after the floorplan and before the power grid, which connects the new
# cells' supplies. Each flop is made again under its own name as the scan
# flop of the same drive, because the masters differ in their pins. Scan
# data stays open until the chains are stitched after global placement.

set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

set scan_masters [dict create]
foreach {plain scan} {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
} {
  dict set scan_masters $plain [[ord::get_db] findMaster $scan]
}

set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_masters $plain]} { continue }

  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { lappend pins [[$iterm getMTerm] getName] $net }
  }
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block [dict get $scan_masters $plain] $name]
  foreach {pin net} $pins { [$scan findITerm $pin] connect $net }
  [$scan findITerm SCE] connect $scan_enable
  incr swapped
}

puts "Scan: $swapped flops replaced by scan flops"
