# cells, macros and pins, without signal wires or supply straps
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::fit
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
