#!/bin/bash
# usage: tests/run_bench.sh [test ...]
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/bench
period=0.84175
seed=${SEED:-1}
jobs=3

bench_tests="workload gaps extremes_float extremes_fixed commands r2_framing r3_reload r4_pixel_reset
  r5_blanking r6_commit reset_min"
chain_tests="r1_hop_count"
if [ $# -gt 0 ]; then
  bench_tests=$*
  chain_tests=
fi

command -v verilator > /dev/null || { echo "run_bench: verilator not found"; exit 1; }
mkdir -p "$work/logs"

sources="$root/rtl/icc_pkg.sv $(ls "$root"/rtl/*.sv | grep -v '/icc_pkg.sv$') $root/tests/sim/ICGx1_ASAP7_75t_L.sv
  $root/tests/sim/fakeram7_256x32.sv"

build() {
  top=$1
  file=$2
  echo "building $top"
  verilator --binary --timing -j "$jobs" -Wno-fatal --x-assign unique --x-initial unique \
    --top-module "$top" --Mdir "$work/$top" -o sim $sources "$file" > "$work/$top.build.log" 2>&1 \
    || { tail -30 "$work/$top.build.log"; echo "run_bench: build of $top failed"; exit 1; }
}

run() {
  top=$1
  name=$2
  log=$work/logs/$name.log
  start=$(date +%s.%N)
  (cd "$root" && timeout 300 "$work/$top/sim" +test="$name" +verilator+quiet +verilator+rand+reset+2 +verilator+seed+"$seed" \
    +period_ns=$period) > "$log" 2>&1
  end=$(date +%s.%N)
  seconds=$(echo "$end - $start" | bc)
  verdict=FAIL
  if [ "$(tail -n 1 "$log")" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion' "$log"; then
    verdict=PASS
  fi
  latency=$(sed -n 's/^FIGURE latency_clocks //p' "$log")
  printf '%-16s %-4s %6.2f s  latency %s\n' "$name" "$verdict" "$seconds" "${latency:-none}" > "$log.result"
}

build icc_tb "$root/tb/icc_tb.sv"
if [ -n "$chain_tests" ]; then
  build icc_chain_tb "$root/tests/chain_tb.sv"
fi

for name in $bench_tests; do
  while [ "$(jobs -r | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run icc_tb "$name" &
done
for name in $chain_tests; do
  while [ "$(jobs -r | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  run icc_chain_tb "$name" &
done
wait

status=0
for name in $bench_tests $chain_tests; do
  cat "$work/logs/$name.log.result"
  grep -h -e '^BENCH FAIL' -e '^FIGURE throughput' -e '^note' "$work/logs/$name.log" | head -8 | sed 's/^/    /'
  grep -q ' PASS ' "$work/logs/$name.log.result" || status=1
done
exit $status
