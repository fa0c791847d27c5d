read_db $::env(FLOW_DB)

# The image is drawn by the GUI's renderer, which runs offscreen when QT_QPA_PLATFORM is offscreen.
gui::show {
  gui::fit
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  save_image -width 1600 $::env(FLOW_IMAGE)
  exit
} false
