#!/bin/sh
# usage: tests/units/run.sh <unit>
set -e
unit=$1
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/units/$unit
mkdir -p "$work"
verilator --binary --timing -j 2 --timescale 1ps/1fs -Wno-fatal -Wno-UNUSEDPARAM \
  --top-module "${unit}_tb" --Mdir "$work" -o sim \
  -y "$root/rtl" -y "$root/tests/sim" \
  "$root/rtl/icc_pkg.sv" "$root/tests/units/${unit}_tb.sv" > "$work/build.log" 2>&1 \
  || { cat "$work/build.log"; exit 1; }
vectors=
if [ -f "$root/tests/units/${unit}_vectors.py" ]; then
  vectors=+vectors=$(python3 "$root/tests/units/${unit}_vectors.py")
fi
timeout 20 "$work/sim" $vectors
