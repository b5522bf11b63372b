# cells, macros and pins, with signal and clock wires only where asked (on the listed layers), never supply straps
set wires [expr {[info exists ::env(IMAGE_WIRES)] && $::env(IMAGE_WIRES)}]
gui::set_display_controls "Nets/Signal" visible $wires
gui::set_display_controls "Nets/Clock" visible $wires
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
if {[info exists ::env(IMAGE_LAYERS)]} {
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [$layer getName] ni $::env(IMAGE_LAYERS)} {
      gui::set_display_controls "Layers/[$layer getName]" visible false
    }
  }
}
# cells named in a file, such as an ECO's new cells, in the first highlight colour
if {[info exists ::env(IMAGE_HIGHLIGHT)]} {
  set channel [open $::env(IMAGE_HIGHLIGHT)]
  foreach name [split [string trim [read $channel]] \n] {
    gui::highlight_inst $name 0
  }
  close $channel
}
gui::fit
save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_FILE)
