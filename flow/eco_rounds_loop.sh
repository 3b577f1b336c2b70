# ROUNDS THAT ROUTE ONLY CHANGED NETS
# Shared by release 2.0's ECO stage (flow/eco_rounds.sh) and the metal-only trial
# (flow/metal_trial.sh), both sourced from bash. The caller has written 5_eco_current.odb and
# .def, eco_changed_nets.txt, eco_round_nets.txt and eco_new_cells.txt in its build folder, and
# defines routed(), which runs a script under the heavy lock. Each round routes the listed nets
# in a scratch session that holds every other net as special wiring (flow/eco_route.tcl) and
# splices the routes into the database (flow/eco_splice.tcl), whose check names the nets of the
# next round (exit 2) or writes 5_eco.odb. Returns 0 once routed, 1 otherwise.
# Arguments: the build folder, the prefix of the rounds' logs, and the name for messages.
route_rounds() {
  local build=$1 logs=$2 name=$3 round status
  for round in 1 2 3 4 5 6; do
    echo "$name: round $round, $(wc -l < "$build/eco_round_nets.txt") nets"
    status=0
    ROUTE_ITERATIONS=24 routed flow/eco_route.tcl > "${logs}route_$round.log" 2>&1 || status=$?
    if [ $status = 0 ]; then
      $openroad flow/eco_splice.tcl > "${logs}splice_$round.log" 2>&1 || status=$?
      grep '^eco_splice:' "${logs}splice_$round.log" || true
      if [ $status = 0 ]; then
        echo "$name: routed in round $round"
        return 0
      fi
    else
      tail -3 "${logs}route_$round.log"
    fi
    if [ $status != 2 ]; then
      echo "$name: FAIL round $round failed"
      return 1
    fi
  done
  echo "$name: FAIL violations left after 6 rounds"
  return 1
}
