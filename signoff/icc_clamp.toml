include = ["signoff/icc.limits.toml", "signoff/icc.common.toml", "signoff/icc_clamp.frozen.toml"]
name = "icc-clamp"
design = "build/eco/design.json"

[files]
synth = "build/eco/flow/1_synth.v"
odb = "build/eco/flow/final.odb"
gds = "build/eco/flow/final.gds"

# the release's latency and rate, on which the die aligns its 24 inputs
[[goal]]
figure = "latency_clocks"
value = "bench_max_latency_clocks"
min = 46
max = 46

[[goal]]
figure = "throughput_ppc"
value = "bench_throughput_ppc"
min = 1.0

# the ECO's size, from the synthesized change (doc/plan.rst, Release 1.1)
[[goal]]
figure = "cells_added"
max = 1770

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 7062

# faults of the clamp logic, each caught by the bench's clamp run
[[fault]]
patch = "eco/faults/active_early.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/active_from_shadow.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/active_high_reset.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/address_alias.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/compare_lsb.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/low_off_by_one.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/low_written_by_read.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/read_active.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/reversed_ignored.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/shadow_low_reset.patch"
fails = "bench"
