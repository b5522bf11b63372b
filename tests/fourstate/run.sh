#!/bin/bash
# usage: tests/fourstate/run.sh [rtl directory]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-${FOURSTATE_RTL:-$root/rtl}}
work=${FOURSTATE_WORK:-$root/build/checks/fourstate}

fail() {
  echo "FAIL four-state: $*"
  exit 1
}

for tool in iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$rtl/icc.sv" ] || fail "no icc.sv in $rtl"
mkdir -p "$work"
start=$(date +%s)

sources=("$rtl/icc_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$(basename "$file")" = icc_pkg.sv ] || sources+=("$file")
done
iverilog -g2012 -o "$work/fourstate.vvp" -s icc_fourstate_tb "${sources[@]}" \
  "$root/tests/sim/ICGx1_ASAP7_75t_L.sv" "$root/tests/sim/fakeram7_256x32.sv" "$root/tests/fourstate/fourstate_tb.sv" \
  > "$work/build.log" 2>&1 || { grep -i 'error' "$work/build.log" | sort -u -t: -k1,2 | head -40; fail "bench did not compile"; }

status=0
timeout 120 vvp -n "$work/fourstate.vvp" ${FOURSTATE_PLUSARGS:-} > "$work/fourstate.log" 2>&1 || status=$?
cat "$work/fourstate.log"
echo "four-state simulation took $(($(date +%s) - start)) s"
[ $status -eq 124 ] && fail "simulation ran past 120 s"
[ $status -eq 0 ] || fail "simulation stopped with status $status"
grep -q '^PASS' "$work/fourstate.log" || fail "see $work/fourstate.log"
