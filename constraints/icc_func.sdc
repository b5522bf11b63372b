set pix_period 841.75

# functional mode holds every scan mux on D and leaves each clock gate to its enable
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/icc_common.sdc

# scan ports
# A scan input still reaches the SI pin of its chain's first flip-flop, so it keeps the functional input budget.
set_input_delay {*}$pix_outside -max [expr {0.40 * $pix_period}] $pixel_scan_inputs
set_input_delay {*}$pix_outside -min 0.0 $pixel_scan_inputs
set_input_delay {*}$ring_outside -max [expr {0.40 * $ring_period}] $ring_scan_input
set_input_delay {*}$ring_outside -min 0.0 $ring_scan_input
set_output_delay {*}$pix_outside -max [expr {0.50 * $pix_period}] $pixel_scan_outputs
set_output_delay {*}$pix_outside -min 0.0 $pixel_scan_outputs
set_output_delay {*}$ring_outside -max [expr {0.50 * $ring_period}] $ring_scan_output
set_output_delay {*}$ring_outside -min 0.0 $ring_scan_output

# A scan output leaves its lockup latch half a period late and is sampled only while scan_en is high in shift mode.
set_false_path -to [get_ports {scan_out[*]}]
