set pix_period 10000.0

# scan shift holds every scan mux on SI and every clock gate open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/icc_common.sdc

# scan ports
# A scan output leaves its lockup latch half a period late, so it takes the short half of the link to the next copy.
set_input_delay {*}$pix_outside -max 6000.0 $pixel_scan_inputs
set_input_delay {*}$pix_outside -min 0.0 $pixel_scan_inputs
set_input_delay {*}$ring_outside -max 6000.0 $ring_scan_input
set_input_delay {*}$ring_outside -min 0.0 $ring_scan_input
set_output_delay {*}$pix_outside -max 4000.0 $pixel_scan_outputs
set_output_delay {*}$pix_outside -min 0.0 $pixel_scan_outputs
set_output_delay {*}$ring_outside -max 4000.0 $ring_scan_output
set_output_delay {*}$ring_outside -min 0.0 $ring_scan_output
