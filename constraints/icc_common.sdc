set ring_period 10000.0
set video_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser s_axis_tlast}]
set video_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tuser m_axis_tlast}]
set ring_inputs [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]

# clocks
create_clock -name pix_clk -period $pix_period [get_ports pix_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
create_generated_clock -name ring_clk_out -source [get_ports ring_clk] -divide_by 1 [get_ports ring_clk_out]

set_clock_uncertainty -setup 25.0 [get_clocks pix_clk]
set_clock_uncertainty -hold 10.0 [get_clocks pix_clk]
set_clock_uncertainty -setup 300.0 [get_clocks {ring_clk ring_clk_out}]
set_clock_uncertainty -hold 10.0 [get_clocks {ring_clk ring_clk_out}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so it takes twice the margin of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 8.0 $video_outputs
set_load 4.0 [get_ports {ring_clk_out ring_out_valid ring_out_data[*] scan_out[*] scan_en_out test_mode_out}]

source /opt/signoff/sdc.tcl

# video ports, from the mean clock arrival at the port registers
set pix_outside [at_mean_arrival pix_clk]
set_input_delay {*}$pix_outside -max [expr {0.40 * $pix_period}] $video_inputs
set_input_delay {*}$pix_outside -min 0.0 $video_inputs
set_output_delay {*}$pix_outside -max [expr {0.50 * $pix_period}] $video_outputs
set_output_delay {*}$pix_outside -min 0.0 $video_outputs

# ring ports, from the clock pins
# An abutted link is one path through two copies, so the period is split between the output of one and the input of
# the next.
set_input_delay -clock ring_clk -max 4000.0 $ring_inputs
set_input_delay -clock ring_clk -min 0.0 $ring_inputs
set_output_delay -clock ring_clk_out -max 6000.0 $ring_outputs
set_output_delay -clock ring_clk_out -min 0.0 $ring_outputs

# scan ports, from the mean clock arrival
# Chain 7 shifts on ring_clk and the others on pix_clk. Each mode sets their delays.
set ring_outside [at_mean_arrival ring_clk]
set pixel_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set pixel_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set ring_scan_input [get_ports {scan_in[7]}]
set ring_scan_output [get_ports {scan_out[7]}]

# crossings between pix_clk and ring_clk
# The bound is the functional pixel period in both modes, because the shift mode's slower clock does not make the
# handshake's bus any longer.
set crossing_bound 841.75

# The clocks are asynchronous. The ring's request register is held while the handshake is busy and is read in the
# pixel domain only after the request has passed its synchronizer, so each bus bit needs only to arrive within one
# pixel period. Hold has no meaning across the crossing.
set ring_to_pixel [get_cells {u_ring_node.request*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $ring_to_pixel -to [get_clocks pix_clk]
set_false_path -hold -from $ring_to_pixel -to [get_clocks pix_clk]

# The result register is stable while the acknowledge is high, and the ring node takes it only after the acknowledge
# has passed its synchronizer. The acknowledge and the synchronized pixel reset each enter a two-stage synchronizer.
set pixel_to_ring [get_cells {u_config.acknowledge* u_config.result* u_pix_reset_sync.sync_out*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $pixel_to_ring -to [get_clocks ring_clk]
set_false_path -hold -from $pixel_to_ring -to [get_clocks ring_clk]

# asynchronous resets
# Each reset input enters only the first stage of its own synchronizer, which samples it in its own domain. The
# delay of zero only names that domain, and the bound of one pixel period replaces it.
set_input_delay -clock pix_clk 0.0 [get_ports pix_rst_n]
set_input_delay -clock ring_clk 0.0 [get_ports ring_rst_n]
set reset_inputs [get_ports {pix_rst_n ring_rst_n}]
set_max_delay $crossing_bound -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
