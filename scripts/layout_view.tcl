# cells, macros and pins, with signal and clock wires only where asked, never supply straps
set wires [expr {[info exists ::env(IMAGE_WIRES)] && $::env(IMAGE_WIRES)}]
gui::set_display_controls "Nets/Signal" visible $wires
gui::set_display_controls "Nets/Clock" visible $wires
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::fit
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
