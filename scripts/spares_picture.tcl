# ==========================================================================
# spares_picture.tcl: a level's spare cells highlighted
# ==========================================================================
# Run in the layout viewer with -gui. Wires and fill are hidden, and the
# spares and their tie cells are highlighted over the placed cells.

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::clear_highlights -1
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match spare_* [$inst getName]] } { gui::highlight_inst [$inst getName] 0 }
}
save_image -area $::env(AREA) -width $::env(WIDTH) $::env(IMAGE)
exit
