#!/bin/bash
# Metal-only trial on a copy of one revision's 2.0 final database: one spare buffer put into one
# net, only the changed nets routed again by the ECO stage's rounds, then the final database.
set -euo pipefail
start=${START_BUILD:?the 2.0 build folder}
build=${BUILD_DIR:?the trial build folder}
openroad=${OPENROAD:-openroad -no_init -exit}
routed() {
  env STAGE_SCRIPT="$1" HEAVY_LOCK="${HEAVY_LOCK:?the heavy lock}" HEAVY_NAME="${HEAVY_NAME:-metal trial}" \
    $openroad flow/heavy_lock.tcl
}

mkdir -p "$build/logs"
START_DB=$start/6_final.odb START_SPEF=$start/views/kokopu_srs_SS.spef $openroad flow/metal_trial.tcl

# ROUTES
# The rounds of the ECO stage's routing of only the changed nets (flow/eco_overrun.sh): a
# scratch session holds every other net as special wiring, the routes are spliced into the
# edited database, and the router's checker names the nets of the next round.
rm -f "$build/eco_released_nets.txt" "$build/eco_keepouts.txt"
cp "$build/eco_changed_nets.txt" "$build/eco_round_nets.txt"
cp "$build/5_eco_edit.odb" "$build/5_eco_current.odb"
cp "$build/5_eco_edit.def" "$build/5_eco_current.def"
for round in 1 2 3 4 5 6; do
  echo "metal_trial: round $round, $(wc -l < "$build/eco_round_nets.txt") nets"
  status=0
  ROUTE_ITERATIONS=24 routed flow/eco_route.tcl > "$build/logs/route_$round.log" 2>&1 || status=$?
  if [ $status = 0 ]; then
    $openroad flow/eco_splice.tcl > "$build/logs/splice_$round.log" 2>&1 || status=$?
    grep '^eco_splice:' "$build/logs/splice_$round.log" || true
    if [ $status = 0 ]; then
      SOURCE_DB=$build/5_eco.odb $openroad flow/finish.tcl > "$build/logs/6_final.log" 2>&1
      echo "metal_trial: routed in round $round"
      exit 0
    fi
  else
    tail -3 "$build/logs/route_$round.log"
  fi
  if [ $status != 2 ]; then
    echo "metal_trial: round $round failed"
    exit 1
  fi
done
echo "metal_trial: violations left after 6 rounds"
exit 1
