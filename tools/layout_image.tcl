# openroad -exit tools/layout_image.tcl, with IMAGE_DB (.odb) and IMAGE_FILE (.png): a small picture
# of the layout for runs/ and the README
read_db $::env(IMAGE_DB)
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Instances/Pins" visible true
save_image -resolution 0.25 $::env(IMAGE_FILE)
