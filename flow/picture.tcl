gui::show {
  read_db $::env(PICTURE_ODB)
  gui::fit

  # Macros and the placement density of the cells, which are too small to
  # draw one by one at this scale, or the routing once there is any
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/met4" visible true
  if {$::env(PICTURE_ROUTED)} {
    foreach layer {met1 met2 met3 met5} {
      gui::set_display_controls "Layers/$layer" visible true
    }
    gui::set_display_controls "Nets/*" visible true
  } else {
    gui::set_display_controls "Heat Maps/Placement Density" visible true
  }
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Pins" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible true

  set height [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]]
  save_image -resolution [expr {$height / 450.0}] $::env(PICTURE_PNG)
} false
