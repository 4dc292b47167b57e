# ------------------------------------------------------------------------------
# picture.tcl: layout picture of a database
# ------------------------------------------------------------------------------

proc draw_picture {} {
  gui::clear_highlights -1
  gui::clear_selections
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true

  # Supply straps would hide the cells and the signal routing.
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false

  gui::fit
  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr {$height / 1200.0}] $::env(PICTURE)
}

# Images are drawn only inside the GUI's event loop, so the script opens the
# database and then runs itself again there, offscreen.
if {[gui::enabled]} {
  draw_picture
} else {
  read_db $::env(PICTURE_DB)
  gui::show "source [info script]" false
}
