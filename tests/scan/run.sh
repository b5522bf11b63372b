#!/bin/bash
# usage: tests/scan/run.sh [database.odb | netlist.v]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
design=${1:-${SCAN_DESIGN:-$root/build/flow/5_detail_place.odb}}
listing=${SCAN_CHAINS-$root/build/flow/scan_chains.txt}
work=${SCAN_WORK:-$root/build/checks/scan}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
limit=${SCAN_TIMEOUT:-600}

fail() {
  echo "FAIL scan flush: $*"
  exit 1
}

for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -f "$design" ] || fail "$design not found"
mkdir -p "$work"
start=$(date +%s)

# netlist
case $design in
  *.odb)
    command -v openroad > /dev/null || fail "openroad not found"
    netlist=$work/$(basename "$design" .odb).v
    (cd "$root" && NETLIST_DB=$design NETLIST_OUT=$netlist \
      openroad -exit -no_init -threads 3 tests/scan/write_netlist.tcl) > "$work/write_netlist.log" 2>&1 \
      || { tail -20 "$work/write_netlist.log"; fail "no netlist written from $design"; }
    ;;
  *)
    netlist=$design
    ;;
esac

# chains
chain_options=()
if [ -n "$listing" ]; then
  [ -f "$listing" ] || fail "$listing not found"
  chain_options=(--listing "$listing")
fi
python3 "$root/tests/scan/scan_chains.py" "$netlist" "${chain_options[@]}" --header "$work/chains.svh" \
  || fail "chains not traced"

# cell models
# The netlist names the kit's RVT models by its own flavours, and every flip-flop and latch output gets 10 ps,
# because in a zero-delay netlist a flip-flop behind a clock gate otherwise samples its neighbour's new value.
models=()
for flavor in L SL; do
  model=$work/cells_$flavor.v
  cat "$kit"/stdcell/asap7sc7p5t_*_RVT_*.v "$kit"/stdcell/empty.v \
    | sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" \
          -e 's/^\(\s*\)buf (\(QN\?\), int_fwire_\(IQN\?\));/\1buf #0.01 (\2, int_fwire_\3);/' > "$model"
  models+=("$model")
done
[ "$(grep -c 'buf #0.01' "$work/cells_L.v")" -gt 20 ] || fail "sequential outputs not found in the kit models"

# simulation
iverilog -g2012 -o "$work/flush.vvp" -s icc_scan_flush_tb -I "$work" \
  "$root/tests/scan/scan_flush_tb.sv" "$netlist" "${models[@]}" "$root/tests/sim/fakeram7_256x32.sv" \
  > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; fail "bench did not compile"; }
status=0
timeout "$limit" vvp -n "$work/flush.vvp" ${SCAN_PLUSARGS:-} > "$work/flush.log" 2>&1 || status=$?
grep -v '^VCD\|^$' "$work/flush.log" | tail -50
echo "scan flush took $(($(date +%s) - start)) s"
[ $status -eq 124 ] && fail "simulation ran past $limit s"
[ $status -eq 0 ] || fail "simulation stopped with status $status"
grep -q '^PASS scan flush' "$work/flush.log" || fail "see $work/flush.log"
