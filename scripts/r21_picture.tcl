# ==========================================================================
# r21_picture.tcl: release 2.1's spares in use and changed nets
# ==========================================================================
# Run in the layout viewer with -gui. Other wires and fill are hidden; the
# nets of the edit list are highlighted with the spares in use.

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::clear_highlights -1

set channel [open $::env(EDITS)]
foreach row [split [read $channel] "\n"] {
  lassign [split $row "\t"] kind instance cell pin from to
  if {$kind eq "spare"} { gui::highlight_inst $instance 1 }
  if {$kind eq "net" && ![string match spare_*_lo* $to]} { gui::highlight_net $to 0 }
}
close $channel
save_image -area $::env(AREA) -width $::env(WIDTH) $::env(IMAGE)
exit
