#!/bin/bash
# usage: eco/check_drc.sh DATABASE REPORT, both named from the project's root
set -euo pipefail

strips=4
logs=$(dirname "$2")/logs
mkdir -p "$logs"
: > "$2"
for strip in $(seq 0 $((strips - 1))); do
  ECO_DB=$1 ECO_REPORT=$2.$strip ECO_STRIP=$strip ECO_STRIPS=$strips \
    openroad -exit -no_init -threads "${NUM_CORES:-8}" eco/check_drc.tcl > "$logs/$(basename "$2").$strip.log" 2>&1
  [ -f "$2.$strip" ] || { echo "check_drc: no report for strip $strip of $1"; exit 1; }
  cat "$2.$strip" >> "$2"
done
[ -s "$2.0.clock_nets" ] || { echo "check_drc: no list of clock nets for $1"; exit 1; }
mv "$2.0.clock_nets" "$2.clock_nets"
