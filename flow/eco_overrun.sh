#!/bin/bash
# The overrun ECO on one revision's 1.0 final database: the netlist change, the edits and
# placement, the routes of the changed nets in a scratch session, and their splice.
set -euo pipefail
start=${START_BUILD:?the 1.0 build folder}
build=${BUILD_DIR:?the ECO build folder}
openroad=${OPENROAD:-openroad -no_init -exit}

python3 flow/eco_netlist.py "$start/1_synth.v" "$build/1_synth.v" "$build/eco_changes.tcl" \
  --present "$start/6_final.v" \
  --lef "$FLOW_HOME/platforms/asap7/lef/*.lef" \
  --liberty "$build/lib/*_SS_*.lib"
START_DB=$start/6_final.odb ECO_CHANGES=$build/eco_changes.tcl $openroad flow/eco_overrun.tcl

# Rounds of routing in the scratch session. A round that ends with violations releases the
# held nets that they name (exit status 2), and the next round routes those as well.
rm -f "$build/eco_released_nets.txt"
for round in 1 2 3; do
  iterations=8
  [ $round = 3 ] && iterations=64
  status=0
  ROUTE_ITERATIONS=$iterations $openroad flow/eco_route.tcl || status=$?
  [ $status = 0 ] && break
  if [ $status != 2 ] || [ $round = 3 ]; then
    echo "eco_overrun: routing round $round failed"
    exit 1
  fi
done
$openroad flow/eco_splice.tcl
