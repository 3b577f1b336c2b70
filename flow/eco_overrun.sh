#!/bin/bash
# The overrun ECO on one revision's 1.0 final database: the netlist change, the edits and
# placement, the routes of the changed nets in a scratch session, and their splice.
set -euo pipefail
start=${START_BUILD:?the 1.0 build folder}
build=${BUILD_DIR:?the ECO build folder}
openroad=${OPENROAD:-openroad -no_init -exit}
# Detailed routing takes the heavy lock (HEAVY_LOCK) for its own length only; the edit, placement
# and global routing run outside it (flow/heavy_lock.tcl).
routed() {
  env STAGE_SCRIPT="$1" HEAVY_LOCK="${HEAVY_LOCK:?the heavy lock}" HEAVY_NAME="${HEAVY_NAME:-eco}" \
    $openroad flow/heavy_lock.tcl
}

python3 flow/eco_netlist.py "$start/1_synth.v" "$build/1_synth.v" "$build/eco_changes.tcl" \
  --present "$start/6_final.v" \
  --lef "$FLOW_HOME/platforms/asap7/lef/*.lef" \
  --liberty "$build/lib/*_SS_*.lib"
START_DB=$start/6_final.odb ECO_CHANGES=$build/eco_changes.tcl $openroad flow/eco_overrun.tcl

# The fallback (ECO_ROUTE=full): every signal net is routed again, and nets_rerouted counts them.
if [ "${ECO_ROUTE:-changed}" = full ]; then
  routed flow/eco_full_route.tcl
  exit $?
fi

# Rounds of routing in the scratch session and checks of the spliced database. The first
# round routes the changed nets (eco_round_nets.txt) on the edited database. A round whose
# routing ends with violations adds the held nets that they name to its list and runs again on
# the same database; the first round's routing only finds them, so it stops after eight
# iterations. A check after the splice that finds violations leaves the spliced database as the
# next round's start and names the nets that the next round routes (exit status 2 each time).
rm -f "$build/eco_released_nets.txt" "$build/eco_keepouts.txt"
cp "$build/eco_changed_nets.txt" "$build/eco_round_nets.txt"
cp "$build/5_eco_edit.odb" "$build/5_eco_current.odb"
cp "$build/5_eco_edit.def" "$build/5_eco_current.def"
for round in 1 2 3 4 5 6 7 8 9 10; do
  iterations=24
  [ $round = 1 ] && iterations=8
  echo "eco_overrun: round $round"
  status=0
  ROUTE_ITERATIONS=$iterations routed flow/eco_route.tcl || status=$?
  if [ $status = 0 ]; then
    $openroad flow/eco_splice.tcl || status=$?
    [ $status = 0 ] && exit 0
  fi
  if [ $status != 2 ]; then
    echo "eco_overrun: round $round failed"
    exit 1
  fi
done
echo "eco_overrun: violations left after 10 rounds"
exit 1
