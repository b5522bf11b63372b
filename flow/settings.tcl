# libraries
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set vt_flavors {L SL}
set sram_master fakeram7_256x32
set sram_lef $platform_dir/lef/$sram_master.lef
set sram_lib $platform_dir/lib/NLDM/$sram_master.lib
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFASRHQNx1_ASAP7*}

# floorplan
# The outline is fixed at RTL freeze, so that a netlist change cannot move it. The plan derives it from 54% starting
# utilization at 5:2 on steps of 2.16 um, which are whole rows and whole M4 tracks.
set die_width 243.0
set die_height 97.2
set core_margin 2.16
set target_utilization 0.54
set aspect_width 5
set aspect_height 2
set row_height 0.27
set site_width 0.054

# macros
set macro_groups {u_linearize 0.10 u_log 0.50 u_reencode 0.85}
set macro_channel 13.0
set macro_halo 2.0
set edge_clearance 14.0
set tap_distance 25

# pins
set video_layer M4
set column_layer M5
set video_pin_pitch 6
set column_pin_pitch 6
set pin_length 0.3

# power grid
set rail_width 0.018
set strap_m5_width 0.12
set strap_m5_spacing 0.072
set strap_m5_pitch 5.4
set strap_m5_offset 0.3
set block_pin_width 1.6
set block_pin_spacing 0.4
set block_pin_pitch 10.8
set block_pin_offset 2.0

# placement
set place_density 0.66
set signal_layers M2-M7
set clock_layers M4-M7

# scan
set pixel_chains 7
set ring_chain 7
set chain_balance 0.10
set lockup_master DLLx1_ASAP7_75t_L
set port_buffer_master BUFx2_ASAP7_75t_L
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set chain_strip_height 5.4

# clock tree
set timing_corners {slow SS fast FF}
set clock_wire_layer M5
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL}
set sram_clock_buffer BUFx12_ASAP7_75t_SL
set insertion_limit 350.0
set skew_limit 80.0
set sram_reach 80.0
set sram_stage_delay 48.0
set sram_wire_delay 0.1
set trim_above 15.0
set trim_below 40.0

# timing repair
# With a 15 ps hold margin, run R3 routed at 7.1 ps of hold, so 10 ps leaves at most a few endpoints to the ECO stage.
# The delay cells are freed for hold repair alone, where one replaces a chain of two-input buffers.
set setup_margin 10.0
set hold_margin 10.0
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# routing
set route_adjustment 0.25
set eco_hold_margin 5.0
# Rows beside SLVT cells take the SLVT fillers, whose implant matches.
set fill_masters {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
