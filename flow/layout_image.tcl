# Picture of a database: openroad -exit flow/layout_image.tcl with BFW_IMAGE_ODB and BFW_IMAGE_PNG set
read_db $::env(BFW_IMAGE_ODB)
gui::show {
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 0.1 $::env(BFW_IMAGE_PNG)
} false
