# ==========================================================================
# eco1_picture.tcl: the ECO's new cells among the aligner's
# ==========================================================================
# Run in the layout viewer with -gui; the new cells are highlighted over
# the placed cells, wires and fill hidden, in the area ECO1_PICTURE_AREA
# (microns).

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::clear_highlights -1
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match eco1_* [$inst getName]] } { gui::highlight_inst [$inst getName] 0 }
}
save_image -area $::env(ECO1_PICTURE_AREA) -width 900 $::env(IMAGE)
exit
