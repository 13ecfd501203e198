# ==========================================================================
# save_picture.tcl: picture of a placed layout
# ==========================================================================

foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
save_image -width 1600 $::env(IMAGE)
