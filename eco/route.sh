#!/bin/bash
# usage: eco/route.sh STAGE DATABASE NETS CELLS, with BUILD_DIR set to the ECO's build folder
set -euo pipefail

stage=$1
database=$2
nets=$3
cells=$4
flow=$BUILD_DIR
rounds=5
openroad=(openroad -exit -no_init -threads "${NUM_CORES:-8}")

# one round: unroute the listed nets of a database, route them with every other wire held, and check the result
route_round() {
  local name=$1 from=$2 list=$3 sites=$4
  ECO_STAGE=$name ECO_DB=$from ECO_NETS=$list "${openroad[@]}" eco/unroute.tcl > "$flow/logs/${name}_unroute.log" 2>&1
  ECO_STAGE=$name ECO_NETS=$list ECO_CELLS=$sites "${openroad[@]}" eco/route_held.tcl > "$flow/logs/${name}_route.log" 2>&1
  python3 eco/splice_def.py "$flow/${name}_open.def" "$flow/${name}_routed.def" "$flow/${name}_rerouted.txt" \
    > "$flow/${name}_route.def"
  ECO_STAGE=$name "${openroad[@]}" eco/read_def.tcl > "$flow/logs/${name}_read_def.log" 2>&1
  eco/check_drc.sh "${name}_route.odb" "${name}_drc.rpt"
  python3 eco/new_violations.py "$flow/released_drc.rpt" "$flow/${name}_drc.rpt" > "$flow/${name}_violators.txt"
}

# The router checks corner and end-of-line spacing only between the nets that it routes, not against held wires.
# The nets of each violation that the released layout lacks are therefore routed again, all of them unheld, until
# the router's checker finds nothing new.
[ -s "$flow/released_drc.rpt" ] || { echo "route: no checker report of the released database"; exit 1; }
route_round "${stage}_1" "$database" "$nets" "$cells"
sort -u "$flow/${stage}_1_rerouted.txt" > "$flow/${stage}_rerouted.txt"
last=${stage}_1
: > "$flow/${stage}_no_cells.txt"
for round in $(seq 2 $rounds); do
  [ -s "$flow/${last}_violators.txt" ] || break
  echo "route: round $round for $(wc -l < "$flow/${last}_violators.txt") nets"
  route_round "${stage}_$round" "${last}_route.odb" "${last}_violators.txt" "${stage}_no_cells.txt"
  sort -u "$flow/${stage}_rerouted.txt" "$flow/${stage}_${round}_rerouted.txt" -o "$flow/${stage}_rerouted.txt"
  last=${stage}_$round
done
if [ -s "$flow/${last}_violators.txt" ]; then
  echo "route: $(wc -l < "$flow/${last}_violators.txt") nets still break spacing rules after $rounds rounds"
  exit 1
fi
cp "$flow/${last}_route.odb" "$flow/${stage}_route.odb"
echo "route: $(wc -l < "$flow/${stage}_rerouted.txt") nets routed in $last"
