#!/bin/bash
# REPAIR STAGE OF RELEASE 2.0
# The last timing repair, after the ECO stage's full reroute, in a build folder of its own
# (BUILD_DIR) beside the revision's (START_BUILD). One session extracts the ECO stage's routed
# wires; a second reads that extraction on a clean copy of the database, repairs slew,
# capacitance, setup and hold (flow/eco_repair.tcl), legalizes the new and resized cells and
# lists the nets that it changed. Only those nets are routed again, in the rounds of the ECO
# stage and the metal-only trial (flow/eco_rounds_loop.sh), and the result is the revision's
# 5_repair.odb, which the balance stage reads.
set -euo pipefail
start=${START_BUILD:?the revision build folder}
build=${BUILD_DIR:?the repair build folder}
openroad=${OPENROAD:-openroad -no_init -exit}
routed() {
  env STAGE_SCRIPT="$1" HEAVY_LOCK="${HEAVY_LOCK:?the heavy lock}" HEAVY_NAME="${HEAVY_NAME:-repair}" \
    $openroad flow/heavy_lock.tcl
}

rm -rf "$build/logs" "$build"/eco_*.txt "$build"/5_eco*.odb "$build"/5_eco*.def
mkdir -p "$build/logs"
REPAIR_PHASE=extract SOURCE_DB="$start/5_eco.odb" $openroad flow/eco_repair.tcl > "$build/logs/extract.log" 2>&1 \
  || { tail -5 "$build/logs/extract.log"; echo "eco_repair: FAIL the extraction"; exit 1; }
SOURCE_DB="$start/5_eco.odb" $openroad flow/eco_repair.tcl > "$build/logs/repair.log" 2>&1 \
  || { tail -5 "$build/logs/repair.log"; echo "eco_repair: FAIL the repair"; exit 1; }
grep -E '^eco_repair:|^worst slack|^tns' "$build/logs/repair.log"
for file in eco_changed_nets.txt eco_new_cells.txt 5_eco_current.odb 5_eco_current.def; do
  [ -f "$build/$file" ] || { echo "eco_repair: FAIL the repair wrote no $file"; exit 1; }
done
if [ ! -s "$build/eco_changed_nets.txt" ]; then
  # Only swaps of the same footprint, or no edit: every wire stands, and the repaired database
  # goes on without routing.
  echo "eco_repair: the repair changed no net; its database goes on without routing"
  cp "$build/5_eco_current.odb" "$start/5_repair.odb"
  exit 0
fi

# ROUNDS
# Both revisions' repair stages route at the same time, and a splice session holds the whole
# routed database with its checks (23.8 GB in R24's first start, where a probe's splice beside it
# was ended by the kernel for want of memory). The rounds' splices therefore take the heavy lock
# too, the same lock that their detailed routes take inside their sessions.
rm -f "$build/eco_released_nets.txt" "$build/eco_keepouts.txt"
cp "$build/eco_changed_nets.txt" "$build/eco_round_nets.txt"
source flow/eco_rounds_loop.sh
plain_openroad=$openroad
routed() {
  env STAGE_SCRIPT="$1" HEAVY_LOCK="$HEAVY_LOCK" HEAVY_NAME="${HEAVY_NAME:-repair}" \
    $plain_openroad flow/heavy_lock.tcl
}
openroad="flock $HEAVY_LOCK $plain_openroad"
route_rounds "$build" "$build/logs/" eco_repair || exit 1
cp "$build/5_eco.odb" "$start/5_repair.odb"
