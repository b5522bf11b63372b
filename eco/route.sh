#!/bin/bash
# usage: eco/route.sh STAGE DATABASE NETS CELLS, with BUILD_DIR set to the ECO's build folder
set -euo pipefail

stage=$1
database=$2
nets=$3
cells=$4
flow=$BUILD_DIR
rounds=4
openroad=(openroad -exit -no_init -threads "${NUM_CORES:-8}")

# The router's checker flags about 700 shapes of the released layout that sign-off accepts, and the router leaves
# them, since they lie between fixed nets. Only violations that the released layout lacks count.
[ -s "$flow/released_drc.rpt" ] || { echo "route: no checker report of the released database"; exit 1; }
: > "$flow/${stage}_no_cells.txt"
: > "$flow/${stage}_rerouted.txt"
from=$database
list=$nets
sites=$cells
boxes=
for round in $(seq 1 $rounds); do
  name=${stage}_$round

  # A round that stops on a pin without access point runs again with that pin's net unrouted too.
  for attempt in 1 2 3; do
    rm -f "$flow/${name}_no_access.txt"
    if env ECO_STAGE=$name ECO_DB=$from ECO_NETS=$list ECO_CELLS=$sites ECO_NEIGHBOURS=$((round > 1)) \
      ${boxes:+ECO_BOXES=$boxes} ECO_MOVABLE=$cells "${openroad[@]}" eco/route.tcl > "$flow/logs/${name}_route.log" 2>&1; then
      break
    fi
    tail -5 "$flow/logs/${name}_route.log"
    if [ $attempt -eq 3 ] || [ ! -s "$flow/${name}_no_access.txt" ]; then
      exit 1
    fi
    echo "route: $name again with $(wc -l < "$flow/${name}_no_access.txt") nets that had a pin without access point"
    sort -u "$flow/$list" "$flow/${name}_no_access.txt" -o "$flow/${name}_nets_$attempt.txt"
    list=${name}_nets_$attempt.txt
  done
  sort -u "$flow/${stage}_rerouted.txt" "$flow/${name}_rerouted.txt" -o "$flow/${stage}_rerouted.txt"
  python3 eco/new_violations.py "$flow/released_drc.rpt" "$flow/reports/${name}_route_drc.rpt" \
    "$flow/${name}_violations.txt" > "$flow/${name}_violators.txt"
  if [ ! -s "$flow/${name}_violators.txt" ]; then
    cp "$flow/${name}_route.odb" "$flow/${stage}_route.odb"
    echo "route: $(wc -l < "$flow/${stage}_rerouted.txt") nets routed in $round rounds"
    exit 0
  fi

  # Nets beside a new violation, fixed ones included, are routed again in the next round. Clock nets stay.
  echo "route: round $((round + 1)) for $(wc -l < "$flow/${name}_violators.txt") nets"
  from=${name}_route.odb
  list=${name}_violators.txt
  boxes=${name}_violations.txt
  sites=${stage}_no_cells.txt
done
echo "route: $(wc -l < "$flow/${name}_violators.txt") nets still break the rules after $rounds rounds"
exit 1
