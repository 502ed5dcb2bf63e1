# ============================================================================
# draw_def.tcl : picture of a placed or routed DEF
# ============================================================================

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# save_image writes a picture only from inside the viewer's own event loop,
# so the drawing runs as the script of gui::show.
proc draw { } {
  gui::set_display_controls "Layers/*" visible false
  foreach layer $::env(DRAW_LAYERS) {
    gui::set_display_controls "Layers/$layer" visible true
  }
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit
  set width 2400
  if { [info exists ::env(DRAW_WIDTH)] && $::env(DRAW_WIDTH) ne "" } {
    set width $::env(DRAW_WIDTH)
  }
  if { [info exists ::env(DRAW_AREA)] && $::env(DRAW_AREA) ne "" } {
    save_image -area $::env(DRAW_AREA) -width $width $::env(IMAGE)
  } else {
    save_image -width $width $::env(IMAGE)
  }
}
gui::show draw false
exit
