#!/bin/bash
# ECO STAGE OF RELEASE 2.0
# Release 1.0's ECO stage under 2.0's repair margins (ECO_STAGE_SCRIPT, flow/margins_v2.tcl
# around flow/eco.tcl), with the violations of its full reroute listed instead of fatal
# (flow/eco_drvs.tcl). If its detailed route left any, only the nets that the router named are
# routed again, in the rounds of the metal-only trial (flow/eco_rounds_loop.sh):
# a scratch session holds every other net as special wiring, the routes are spliced into the
# stage's database, and the router's checker on the spliced database names the nets of the
# next round. The splice writes 5_eco.odb again once no marker is left at a routed net.
set -euo pipefail
build=${BUILD_DIR:?the build folder}
margins=${MARGINS:?the 2.0 margins wrapper}
openroad=${OPENROAD:-openroad -no_init -exit}
routed() {
  env STAGE_SCRIPT="$1" HEAVY_LOCK="${HEAVY_LOCK:?the heavy lock}" HEAVY_NAME="${HEAVY_NAME:-eco}" \
    ECO_STAGE_SCRIPT="$margins" MARGIN_STAGE=flow/eco.tcl $openroad flow/heavy_lock.tcl
}

routed flow/eco_drvs.tcl
nets=$build/eco_drt_nets.txt
[ -f "$nets" ] || { echo "eco_rounds: FAIL the ECO stage listed no nets ($nets missing)"; exit 1; }
[ -s "$nets" ] || { echo "eco_rounds: no violation left by the full reroute"; exit 0; }

# ROUNDS
echo "eco_rounds: $(wc -l < "$nets") nets named by the full reroute's violations: $(tr '\n' ' ' < "$nets")"
mv "$build/5_eco.odb" "$build/5_eco_violations.odb"
cp "$build/5_eco_violations.odb" "$build/5_eco_current.odb"
printf 'read_db %s\nwrite_def %s\n' "$build/5_eco_current.odb" "$build/5_eco_current.def" > "$build/eco_rounds_def.tcl"
$openroad "$build/eco_rounds_def.tcl" > "$build/logs/5_eco_rounds_def.log" 2>&1
rm -f "$build/eco_released_nets.txt" "$build/eco_keepouts.txt"
: > "$build/eco_new_cells.txt"
cp "$nets" "$build/eco_changed_nets.txt"
cp "$nets" "$build/eco_round_nets.txt"
source flow/eco_rounds_loop.sh
route_rounds "$build" "$build/logs/5_eco_" eco_rounds
