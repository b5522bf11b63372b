source flow/open.tcl
open_design $::env(IMAGE_DB)
gui::show "source scripts/layout_view.tcl" false
