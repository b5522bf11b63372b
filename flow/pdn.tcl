source flow/open.tcl
open_design 2_3_pins.odb

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# logic grid
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch [expr {2 * $row_height}] -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_m5_width -spacing $strap_m5_spacing \
  -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_stripe -grid core -layer M8 -width $block_pin_width -spacing $block_pin_spacing \
  -pitch $block_pin_pitch -offset $block_pin_offset
add_pdn_stripe -grid core -layer M9 -width $block_pin_width -spacing $block_pin_spacing \
  -pitch $block_pin_pitch -offset $block_pin_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# M6 carries no power, so the video bus has a horizontal layer over the macros. M5 reaches M8 through via stacks,
# whose cuts are spread to the deck's spacing. Eight rows keep the stack's M6 and M7 pads at 600 nm, under the
# deck's 640 nm limit on M6, with the V6 and V7 arrays alike so that M7 encloses every V7 cut.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# sram supply pins
# The macros' M4 supply strips run across their width under the logic grid's M5 straps.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_master -halo {0 0 0 0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

save_design 3_pdn.odb
