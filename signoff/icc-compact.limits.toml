# input color corrector, compact derivative: the specification's limits,
# with the function of release 1.1 on a smaller outline

kind = "block"
kit = "asap7"

# planned 50,000 cells as placed; the limit is twice that
cells = 100000

[limits]
ir_drop_pct = 3.0

[timing]
# each crossing and asynchronous input is bounded by one pixel period
max_delay_ns = 0.84175

# pixel clock: 4400 x 2250 x 120 = 1.188 GHz
[[timing.clock]]
name = "pix_clk"
modes = ["func"]
period_ns = 0.84175
uncertainty_ns = [0.010, 0.025]

# scan shift at 100 MHz
[[timing.clock]]
name = "pix_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["ring_clk", "ring_clk_out"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# video: the receiver sits beside the macro, the crosspoint is farther away
[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8.0

# ring: source-synchronous from copy to copy, so counted from the clock pin
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
against = "pin"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# scan passes north to south like the ring
[[timing.port]]
name = ["scan_*", "test_mode*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# any other timed port, in any mode
[[timing.port]]
name = "*"
input_pct = [0, 40]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[power]
macro_mw = { fakeram7_256x32 = 2.0 }

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# one pixel per clock over a gapless stream
[[goal]]
figure = "bench_throughput_ppc"
min = 1.0

# at most 56 clocks from input pin to output pin
[[goal]]
figure = "bench_max_latency_clocks"
max = 56

# one fixed latency for every run
[[goal]]
figure = "latency_spread_clocks"
value = "bench_max_latency_clocks - bench_min_latency_clocks"
max = 0

# outline of the derivative: 5:2 on the 2.16 um step, 42 steps high,
# 226.8 x 90.72 um = 20,575.3 um2, 12.9% under the 1.x outline
[[goal]]
figure = "die_area_um2"
max = 20576
