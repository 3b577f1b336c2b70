Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - core_clk WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Standard cells, um2
   * - R01
     - cb54838
     - synthesis
     -
     -
     -
     -
     -
     - 18,124 (150,529 cells)
   * - R02
     - 43a66ea
     - global placement
     - -155.4 ps
     - -18.2 ns
     - 8.0 ps
     -
     -
     - 15,699 after scan swap
   * - R03
     - cb8eade
     - global placement
     - -164.5 ps
     - -27.6 ns
     - 8.0 ps
     -
     -
     - 15,685 after scan swap
   * - R04
     - 526ff58
     - global placement
     - -26.7 ps
     - -0.12 ns
     - 8.3 ps
     -
     -
     - 119,886 cells at synthesis
   * - R05
     - 43a66ea netlist
     - GDS
     - +16.5 ps (SS, routed)
     - 0
     - +2.8 ps (FF)
     - 0
     - 1
     - 15,699 after scan swap
   * - R06
     - 979fcd7
     - global placement
     - -16.9 ps
     - -0.04 ns
     - 8.0 ps
     -
     -
     - 16,054 placed, 45.6%
   * - R07
     - cd17dcf
     - detailed route stopped (DRT-0255, macro pins off M4 tracks)
     - 0.00 ps (SS, global routes)
     - 0
     - +9.7 ps (FF, global routes)
     - 0
     -
     - 16,054 placed
   * - R08
     - 18e4dfb, netlist of 526ff58
     - GDS, whole sign-off run
     - -11.7 ps (SS, sign-off)
     - -0.087 ns
     - -0.4 ps (FF, sign-off)
     - 0
     - 0
     - 16,826 final, 48.9%
   * - R09
     - 97a81c6
     - GDS after ECO, whole sign-off run
     - +13.8 ps (SS, sign-off)
     - 0
     - +3.7 ps (FF, sign-off)
     - 0
     - 0
     - 16,911 final, 49.1%
   * - R10
     - 93058e1
     - GDS after ECO and balance, whole sign-off run
     - +2.1 ps (SS, sign-off)
     - 0
     - +1.9 ps (FF, sign-off)
     - 0
     - 45,370 (patches dropped)
     - 17,070 final
   * - R11
     - 4f40513
     - ECO, balance and final again on R10's route; partial sign-off run
     - +2.1 ps (SS, sign-off)
     - 0
     - +1.9 ps (FF, sign-off)
     - 0
     - 0 (routing, DRC and LVS pass)
     - 17,070 final
   * - R10N
     - 93058e1
     - refit (north outline), stopped in detailed routing
     - -42.5 ps (placed)
     - -1.5 ns (placed)
     - 8.1 ps (placed)
     -
     -
     -
   * - R12
     - 9f06227
     - every stage from an empty build folder; stopped in its sign-off run (ECO stage at -3.3 ps)
     - -3.3 ps (SS, flow's extraction)
     - -4.6 ps (flow)
     - +0.3 ps (FF, flow)
     - 0
     - 0 (router)
     - 17,338 final
   * - R12b
     - 2b3672c
     - balance stage on from R12's ECO database; whole sign-off run and own checks: SIGNOFF PASS
     - +27.0 ps (SS, sign-off); shift +17.0 ps
     - 0
     - +4.7 ps (FF, sign-off)
     - 0
     - 0 (routing, DRC and LVS pass)
     - 17,338 final
   * - R12N
     - 9f06227, 2b3672c from balance
     - refit to its final database; sign-off in R12N's record
     - +4.9 ps (SS, flow's extraction)
     - 0
     - +5.7 ps (FF, flow)
     - 0
     - 0 (router)
     - 17,314 final
   * - R13
     - ca04109
     - release run, base: every stage from an empty build folder, whole sign-off run and own checks: SIGNOFF PASS
     - +27.0 ps (SS, sign-off); shift +17.0 ps
     - 0
     - +4.7 ps (FF, sign-off)
     - 0
     - 0 (routing, DRC and LVS pass)
     - 17,338 final
   * - R13N
     - ca04109
     - release run, refit: every stage and whole sign-off run: SIGNOFF FAIL on hold (3 scan inputs, listed in signoff/pending)
     - +3.9 ps (SS, sign-off); shift +116.6 ps
     - 0
     - -6.0 ps (FF, sign-off), 3 endpoints
     - 0
     - 0 (routing, DRC and LVS pass)
     - 17,356 final
   * - R14
     - e4fdfe4
     - release run, base: every stage from an empty build folder, whole sign-off run and own checks: SIGNOFF PASS (databases equal to R13's)
     - +27.0 ps (SS, sign-off); shift +17.0 ps
     - 0
     - +4.7 ps (FF, sign-off)
     - 0
     - 0 (routing, DRC and LVS pass)
     - 17,338 final
   * - R14N
     - e4fdfe4
     - release run, refit: every stage, hold paths below zero given RVT launch flops in the balance stage, whole sign-off run and own checks: SIGNOFF PASS
     - +3.9 ps (SS, sign-off); shift +116.6 ps
     - 0
     - +2.7 ps (FF, sign-off)
     - 0
     - 0 (routing, DRC and LVS pass)
     - 17,356 final
   * - R15
     - 4e6b047
     - release 1.1's overrun ECO on R14's base database, balance, views, whole sign-off run: SIGNOFF FAIL (24 passed; frozen, routing, drc, lvs, electrical failed). Later forms of the ECO's routing did not converge (record)
     - +27.0 ps (SS, sign-off); shift +7.9 ps
     - 0
     - +4.2 ps (FF, sign-off)
     - 0
     - about 290 routing markers, 106 DRC markers, 32 LVS shorts
     - 17,180 (sign-off's cell area, against 17,126 in R14)
   * - R15N
     - 4e6b047
     - the same ECO on R14N's database, to its final database; sign-off not run. Later forms of the routing did not converge (record)
     -
     -
     -
     - 0
     -
     -
   * - R16
     - 979ba5a, eco_full_route.tcl
     - rounds of the changed nets' routing with keep-outs (did not converge), then the fallback: every signal net routed again on R15's base edit, balance, final, sign-off of the layout and timing groups: SIGNOFF FAIL (10 passed; electrical's port_buffers and the nets_rerouted goal failed)
     - +22.0 ps (SS, sign-off); shift +43.5 ps
     - 0
     - +4.6 ps (FF, sign-off)
     - 0
     - 0 (routing, DRC and LVS pass)
     - 17,183 (sign-off's cell area)
   * - R16N
     - 979ba5a
     - rounds of the changed nets' routing on R15N's edit (did not converge, 1 violation left after round 5); full reroute started and stopped
     -
     -
     -
     - 0
     -
     -
   * - R17
     - 8ef07cb
     - base ECO with split buffers at their loads' mean, full reroute, balance, views, whole sign-off run with --record: SIGNOFF OPEN (28 passed; nets_rerouted 69,135 open); every own check passed
     - +10.9 ps (SS, sign-off); shift +33.9 ps
     - 0
     - +0.9 ps (FF, sign-off)
     - 0
     - 0 (routing, DRC and LVS pass)
     - 17,183 (sign-off's cell area)
   * - R17N
     - 8ef07cb
     - refit ECO, full reroute, whole sign-off run: SIGNOFF FAIL (27 passed; electrical: 12 pins over the slew limit at SS at new registers' scan enable and data links)
     - +10.7 ps (SS, sign-off)
     - 0
     - +1.5 ps (FF, sign-off)
     - 0
     - 0 (routing, DRC and LVS pass)
     - 17,210 (sign-off's cell area)
   * - R17bN
     - 6b3dc83
     - refit ECO with the nearest scan enable leaf and 17 scan data buffers, full reroute, balance (48 threshold-voltage swaps), views, whole sign-off run with --record: SIGNOFF OPEN (28 passed; nets_rerouted 78,583 open); every own check passed
     - +2.0 ps (SS, sign-off); shift +87.0 ps
     - 0
     - +4.9 ps (FF, sign-off)
     - 0
     - 0 (routing, DRC and LVS pass)
     - 17,211 (sign-off's cell area)
   * - R18
     - 44d4981
     - release run of 1.1 (``make signoff`` on a clean clone, 18,862 s (5 h 14 min)): both 1.0 revisions rebuilt to release 1.0's databases, base ECO with the scripts of 6b3dc83, full reroute, balance, whole sign-off run with --record: SIGNOFF OPEN (27 passed; nets_rerouted 69,011 open; lock not applicable in the clone, passed in the working copy); every own check passed
     - +4.4 ps (SS, sign-off); shift +13.3 ps
     - 0
     - +4.5 ps (FF, sign-off)
     - 0
     - 0 (routing, DRC and LVS pass)
     - 17,183 (sign-off's cell area)
   * - R18N
     - 44d4981
     - the refit's part of R18: ECO and final databases byte for byte R17bN's; whole sign-off run with --record: SIGNOFF OPEN (27 passed; nets_rerouted 78,583 open; lock not applicable in the clone, passed in the working copy); every own check passed
     - +2.0 ps (SS, sign-off); shift +87.0 ps
     - 0
     - +4.9 ps (FF, sign-off)
     - 0
     - 0 (routing, DRC and LVS pass)
     - 17,211 (sign-off's cell area)
   * - R19
     - 5e3e8a5
     - release 2.0's base in the working copy: the patched sources through the 1.0 flow's stages with spare cells and the 2.0 margins and balance stage, whole sign-off run with --record: SIGNOFF PASS (29 passed); every own check passed, the spare-cell check included
     - +16.0 ps (SS, sign-off); shift +139.8 ps
     - 0
     - +6.4 ps (FF, sign-off)
     - 0
     - 0 (routing, DRC and LVS pass)
     - 17,374 (sign-off's cell area)
   * - R19N
     - 5e3e8a5
     - release 2.0's refit, the part of R19 that places the base's spare list in the refit's outline: whole sign-off run with --record: SIGNOFF FAIL (27 passed; electrical: 15 to 17 pins over the slew limit, worst 349.1 ps at FF; goals: setup 0.009852 against 0.010), both in signoff/pending; every own check passed
     - +9.9 ps (SS, sign-off); shift +72.1 ps
     - 0
     - +7.5 ps (FF, sign-off)
     - 0
     - 0 (routing, DRC and LVS pass)
     - 17,455 (sign-off's cell area)
   * - R19T
     - 16df7bb
     - metal-only trial on R19's base: one spare buffer into one net, 3 nets routed in two rounds; sign-off run without the bench group 22 passed (goals: two bench goals unmeasured); whole run ended by the OOM killer before its verdict
     - +16.0 ps (SS, sign-off), unchanged
     - 0
     - +6.4 ps (FF, sign-off), unchanged
     - 0
     - 0 (routing, DRC and LVS pass)
     -
   * - R20
     - 16df7bb
     - release run of 2.0 from a clean clone beside the locked files (3 h 23 min), ended with an error: base whole sign-off run with --record SIGNOFF PASS (29 passed, lock judged), every own check passed; the refit's ECO stage stopped on one routing violation
     - +21.8 ps (SS, sign-off); shift +140.1 ps
     - 0
     - +9.0 ps (FF, sign-off)
     - 0
     - 0 (routing, DRC and LVS pass)
     - 17,527 (sign-off's cell area)
   * - R20N
     - a15dcd6
     - R20's refit carried on from its route database in the working copy with the ECO rounds: whole sign-off run with --record SIGNOFF FAIL (26 passed; slack setup -4.9 ps, goals setup and hold, electrical only on a stale pending row); every own check passed; the comparison with R20's base passed
     - -4.9 ps (SS, sign-off); shift +97.4 ps
     - -5.6 ps
     - +4.1 ps (FF, sign-off)
     - 0
     - 0 (routing, DRC and LVS pass)
     - 17,698 (sign-off's cell area)
   * - R20T
     - a15dcd6
     - metal-only trial on R20's base: 3 nets routed in one round, no cell added or moved; whole sign-off run with --record SIGNOFF PASS (29 passed), after a first run without --record had failed the record check alone
     - +21.8 ps (SS, sign-off), unchanged
     - 0
     - +9.0 ps (FF, sign-off), unchanged
     - 0
     - 0 (routing, DRC and LVS pass)
     -
   * - R21
     - c1ac515, e754add
     - release run of 2.0 with the port repairs in a clean clone beside the locked files; first start stopped in the route stage's hold repair at 21 ps, restart from e754add reached the ECO stage (10,321 hold buffers at 21 ps) and was ended by the session's stop with no verdict
     - +19.2 ps (route stage, global routes); -2.3 ps (ECO stage's extraction)
     -
     - +7.9 ps (route stage, global routes)
     - 0
     - 0 (route stage's detailed routing)
     - 21,405 (synthesis)
   * - R21N
     - c1ac515, e754add
     - the refit of R21: route stage passed, ECO stage's repair done (8,113 hold buffers), ended by the stop while waiting for the lock
     - +12.3 ps (route stage, global routes); -15.9 ps (ECO stage's extraction)
     -
     - +2.9 ps (route stage, global routes)
     - 0
     - 0 (route stage's detailed routing)
     - 21,405 (synthesis)
   * - R22
     - 0bddb37
     - release run of 2.0 with the repair stage after the ECO stage's full reroute, from an empty build folder; route stage passed (0 violations); ended by the session's stop in the ECO stage
     - +19.2 ps (route stage, global routes)
     -
     - +7.9 ps (route stage, global routes)
     - 0
     - 0 (route stage's detailed routing)
     - 21,405 (synthesis)
   * - R22N
     - 0bddb37
     - the refit of R22: tree passed (+16.4 ps setup, +14.0 ps hold); ended by the session's stop in its route stage
     -
     -
     -
     -
     -
     -
   * - R23
     - 51e1a76
     - release run of 2.0 with the repair stage, from an empty build folder (first started from eb3bc7c); whole sign-off run: SIGNOFF FAIL on routing, lvs and parasitics (3 nets of the repair stage's one swap left without wires) and clocks (slew at TT on 3 fab_clk pins)
     - +19.1 ps
     - 0
     - +7.3 ps
     - 0
     - 3 opens (lvs); drc passed
     - 17,725.7 (utilization 50.9%)
   * - R23N
     - 51e1a76
     - the refit of R23; whole sign-off run: every layout check passed, SIGNOFF FAIL only on the three pending rows of R20N's margins, which no longer fail
     - +33.3 ps
     - 0
     - +7.3 ps
     - 0
     - 0
     - 17,876.2 (utilization 57.0%)
   * - R24
     - 923e92f
     - R23 continued from the repair stage in R23's clone, with the leaf move and the wires taken back; whole sign-off run: SIGNOFF FAIL only on the two pending rows of R23's TT clock slew, which no longer fail (removed in 02ceb54); the second whole sign-off run on the same database: SIGNOFF PASS
     - +19.1 ps
     - 0
     - +7.3 ps
     - 0
     - 0
     - 17,725.7 (utilization 50.9%)
   * - R24N
     - 923e92f
     - the refit of R24; its repair stage gave R23N's database again; whole sign-off run: SIGNOFF PASS
     - +33.3 ps
     - 0
     - +7.3 ps
     - 0
     - 0
     - 17,876.2 (utilization 57.0%)
   * - R24T
     - 923e92f
     - metal-only trial on R24's base: one spare buffer put into one net, 3 nets routed in one round; whole sign-off run: SIGNOFF PASS, cells added 0, moved 0, nets rerouted 3
     - +19.1 ps
     - 0
     - +7.3 ps
     - 0
     - 0
     - unchanged
   * - R24NT
     - 923e92f
     - metal-only trial on R24N's refit: six routing rounds left one short on M2 beside the west edge; stopped before sign-off
     -
     -
     -
     -
     - 1 short (router)
     -

Placed figures are at SS with ideal clocks and estimated parasitics. R05's and R07's figures come from the flow's own timing, not from ``signoff``. R08's and R09's come from the whole ``signoff run``, and their DRC column counts the router's violations and the kit's deck, which found none beyond the classes that stock blocks break.

R10's routing, DRC and LVS markers come from the flow's extraction, which dropped the router's patch wires before the database was written (``runs/r10_closure.rst``).

``runs/signoff.csv`` holds R14's and R14N's main figures, R18's and R18N's for the two ECO configurations (R17's and R17bN's before; R15's failed run is not recorded), R24's and R24N's for the two 2.0 configurations (R23's, R20's and R19's before, with their refits; R24N's rows equal R23N's), and R24T's for the base's metal-only trial (R20T's before), as ``signoff run --record`` wrote them (R13's and R13N's before); the sign-off command's record check compares later runs with it.
