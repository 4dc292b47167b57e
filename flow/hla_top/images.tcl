# ------------------------------------------------------------------------------
# images.tcl: layout pictures of a stage
# ------------------------------------------------------------------------------

# Writes STAGE_layout.png (cells and signal wiring or guides), STAGE_cells.png,
# STAGE_power.png and, after a global route, STAGE_congestion.png beside the
# stage's reports.
proc draw_pictures {} {
  set stem $::env(REPORTS_DIR)/$::env(TOP_PICTURE_STAGE)

  gui::clear_highlights -1
  gui::clear_selections
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::fit

  # The strip is five times as wide as it is high, so the picture is drawn
  # 4,000 pixels wide to show the channels.
  set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
  set resolution [expr {$width / 4000.0}]

  # supplies hidden
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  save_image -resolution $resolution ${stem}_layout.png

  # cells and macros only
  gui::set_display_controls "Shape Types/Routing/*" visible false
  save_image -resolution $resolution ${stem}_cells.png

  # supply grid over the macros
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
  gui::set_display_controls "Instances/StdCells/*" visible false
  save_image -resolution $resolution ${stem}_power.png

  # routing congestion, once the database holds a global route
  if {[[ord::get_db_block] getGCellGrid] ne "NULL"} {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    save_image -resolution $resolution ${stem}_congestion.png
  }
}

# Images are drawn only inside the GUI's event loop, which gui::show opens
# offscreen and gui::hide closes again.
read_db $::env(RESULTS_DIR)/$::env(TOP_PICTURE_STAGE).odb
gui::show "draw_pictures; gui::hide" false
