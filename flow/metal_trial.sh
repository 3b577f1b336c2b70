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
source flow/eco_rounds_loop.sh
# The splices take the heavy lock too, as in the repair stage (flow/eco_repair.sh): each holds
# the whole routed database, and the two revisions' trials may run at once.
plain_openroad=$openroad
routed() {
  env STAGE_SCRIPT="$1" HEAVY_LOCK="$HEAVY_LOCK" HEAVY_NAME="${HEAVY_NAME:-metal trial}" \
    $plain_openroad flow/heavy_lock.tcl
}
openroad="flock $HEAVY_LOCK $plain_openroad"
route_rounds "$build" "$build/logs/" metal_trial || exit 1
openroad=$plain_openroad
SOURCE_DB=$build/5_eco.odb $openroad flow/finish.tcl > "$build/logs/6_final.log" 2>&1
exit 0
