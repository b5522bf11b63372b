include = ["signoff/icc-compact.limits.toml", "signoff/icc.common.toml"]
name = "icc-compact"
design = "build/eco/design.json"

# the compact derivative (release 2.0): the function of 1.1, built anew on its own outline
[files]
synth = "build/compact/flow/1_synth.v"
odb = "build/compact/flow/final.odb"
gds = "build/compact/flow/final.gds"

# the latency and rate of 1.1, on which the die aligns its 24 inputs
[[goal]]
figure = "latency_clocks"
value = "bench_max_latency_clocks"
min = 46
max = 46

[[goal]]
figure = "throughput_ppc"
value = "bench_throughput_ppc"
min = 1.0

# faults of the clamp logic, each caught by the bench's clamp run, as at icc-clamp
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
