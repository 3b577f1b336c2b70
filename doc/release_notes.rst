Kokopu-SRS release notes
========================

Release 2.0 (signed off, not yet released)
------------------------------------------

Release 2.0 places and routes release 1.1's design anew in both outlines, with 100 groups of spare cells for later metal-only changes and a margin of +10 ps of setup at SS and +5 ps of hold at FF in each revision (specification, section Release 2.0). It also repairs four behaviours at the ports in which releases 1.0 and 1.1 break the interface note (section Changes from release 1.0): a table access taken after a RUN write that came while the solver was stopping, an ITER_CAP lowered during a step, ILL_COND and UPDATE_LIMIT raised before the commit, and a late FRAMING. ID, ports, pin shapes and coordinates, outlines, clocks, port budgets and power pins are release 1.1's, and the GDS, netlist and views are new (integration note, section Release 2.0). Its release run R24 ended ``SIGNOFF PASS`` in both revisions. It is released once each final database has passed its metal-only trial (specification, section Release 2.0): the base's passed in R24T, the refit's failed in its routing (R24NT), so release 1.1 stays the current release.

What 2.0 changes
~~~~~~~~~~~~~~~~

- ``make signoff`` builds release 2.0. It first checks every input of release 1.0's stage keys against its checksum at release 1.0, then writes 2.0's copy of the sources (``build/v2``: 1.1's patch, the RTL repairs ``eco/ports/ports.patch`` and the bench's tests of them ``eco/ports/bench.patch``), runs those tests on a copy without the RTL repairs, where exactly the runs restart and host_timing must fail (``make ports-bench-bad``), and builds both revisions with the 1.0 synthesis script and the 1.0 flow's stages, with placement by ``flow/place_v2.tcl`` (spare cells after the scan stitch, ``flow/spares.tcl``), the 1.0 tree, route and ECO scripts under 2.0's repair margins (``flow/margins_v2.tcl``), the ECO stage's rounds for violations left by its full reroute (``flow/eco_rounds.sh``, ``flow/eco_drvs.tcl``), a repair stage after that reroute that routes again only the nets that it changes (``flow/eco_repair.sh``, ``flow/eco_repair.tcl``), and 2.0's balance stage (``flow/balance_v2.tcl``, which times every swap in func and shift and keeps nets 5% inside the slew and capacitance limits). Only the 2.0 targets set these. 1.0's stage commands are unchanged, and its only changed input is the comment of func.sdc's section RESETS.
- The repair stage moves each register more than 50 um from its leaf buffer to the nearest sibling leaf, and a net that it leaves unchanged but that loses its wires to the incremental global route around its resizer takes them back from the ECO stage's database (design review, cases 42 and 43).
- The last timing repair is the repair stage's, after the ECO stage's full reroute: hold to 6 ps and setup to 0 ps on the rerouted wires, with the balance stage's swaps lifting setup to the target. The route and ECO stages repair hold to 12 ps. The rule's 21 ps ahead of the reroute (R21) broke the base's utilization band (specification, section Release 2.0, Margins).
- The reset-output check (``flow/check_reset_outputs.tcl``) times each reset port to the handshake outputs of its domain with preset and clear arcs at SS, TT and FF, against one period of the output's clock less its output delay (interface note, section Clocks and resets), and ``make reset-outputs-bad`` shows it failing.
- The bench has two more runs, restart and host_timing, twelve in all (testbench note).
- The refit takes the base's spare list and chain order, so both revisions are one logic; ``signoff/kokopu_srs_north_v2_logic.toml`` holds it, and ``make spare-name-bad`` shows it failing on a refit with one spare flop renamed.
- Each 2.0 configuration's frozen start is its revision's 1.0 floorplan database, so the release run builds no 1.1 stage.
- The spare-cell check (``flow/check_spares.tcl``) runs on both revisions in ``make signoff``, and ``make check-spares-bad`` shows it failing on a database with a group removed and on one with a spare flop's SE left open.
- ``make metal-trial-base`` and ``make metal-trial-north`` put one spare buffer into one net of a copy of each final database, route only the changed nets by the ECO rounds, and sign the result off against the 2.0 database with frozen base layers and logic and at most 20 nets routed again.
- ``make v2-checks-bad`` runs each own check's broken copies on both 2.0 databases. CI runs the bench groups of release 1.0 and of 2.0's sources, and 2.0's base through global placement.

Figures of the release run R24
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

R24 (``runs/r24_release_run.rst``) is ``make signoff THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record`` at commit 923e92f, in R23's clean clone and build folder, with every stage up to the ECO stage kept by its key from R23. ``make ports-bench-bad`` passed in it.

- Base: ``SIGNOFF PASS kokopu_srs_v2: 29 passed`` (the second whole run, after commit 02ceb54 removed the two pending rows of R23's clock slew, which the first run found obsolete). Setup +19.1 ps (func) and +75.3 ps (shift) at SS, hold +7.3 ps at FF, clock slew at TT 44.8 ps at most, 132,506 cells, utilization 50.9%, SLVT 4.2%, IR drop 1.22%, the clock pair -9.1 / +2.1 / +9.6 ps at SS / TT / FF.
- Refit: ``SIGNOFF PASS kokopu_srs_north_v2: 29 passed``, on R23N's final database, which its repair stage gave again byte for byte. Setup +33.3 ps (func) and +105.4 ps (shift), hold +7.3 ps, clock slew at TT 37.8 ps at most, 133,891 cells, utilization 57.0%, SLVT 4.4%, IR drop 0.97%, the clock pair -0.8 / +2.9 / +3.9 ps.
- Both: quiet step 324 cycles, pass 321, reset outputs within their bound at SS, TT and FF, spare cells complete, the comparison of the two passed.

Figures of the release run R21
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

R21 (``runs/r21_release_run.rst``) is ``make signoff THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record`` in a clean clone beside the locked files, restarted once from commit e754add after the route stage's hold repair at 21 ps could not finish. It reached the ECO stage of both revisions and has no sign-off verdict.

- ``make ports-bench-bad`` passed in the run: without the RTL repairs exactly the runs restart and host_timing failed.
- Synthesis: 120,439 cells (21,405 um2). Placement, tree and route passed in both revisions, and each route stage's detailed routing ended with 0 violations (peaks 31.1 and 32.2 GB).
- The ECO stage read -2.3 ps (base) and -15.9 ps (refit) of setup on its extraction before its repair, against -22.4 and -69.1 ps in R20 and R20N.
- Its hold repair at 21 ps inserted 10,321 (base) and 8,113 (refit) buffers, +4.2% and +3.3% of cell area, mostly on scan hops.
- Base after the balance stage: setup +28.5 ps (func) and +69.7 ps (shift), hold +17.2 ps, on the stage's own extraction; its utilization check fails at 53.8% against 50% within 2.5 points. Its whole sign-off run was ended by the stop; every group that had ended passed. The refit was ended waiting for its ECO route.

Open items
~~~~~~~~~~

- The refit's metal-only trial (R24NT): its six routing rounds left one short beside the west edge, so it has no sign-off run. The base's (R24T) ended ``SIGNOFF PASS kokopu_srs_v2_trial`` with no cell added or moved and three nets routed again.
- The clock gates' inputs, outside sign-off's clock slew check, read up to 72.5 ps at TT in the refit (record R24); the SDC sets no clock-path transition limit.
- R23 (``runs/r23_release_run.rst``) built every stage up to the ECO stage that R24 kept, from an empty build folder; no single run has yet built R24's databases from an empty folder at commit 923e92f or later.
- The items of releases 1.1 and 1.0 below that concern the design (cell count against the plan, the bench's step-count wrap) stay open in 2.0.

Earlier runs of 2.0: R20 and R20N (``runs/r20_release_run.rst``), before the port repairs, signed off the base (setup +21.8 ps, hold +9.0 ps) and missed the refit's margins (setup -4.9 ps, hold +4.1 ps); R20T signed off the base's metal-only trial with no cell added or moved and three nets routed again.

Release 1.1
-----------

Release 1.1 adds the step deadline (interface note, sections Step deadline and Changes from release 1.0) to both revisions' release 1.0 layouts as an ECO. Its sources, the ECO stage, its sign-off configurations and the release flow are in this repository. Its release run R18, one ``make signoff`` on a clean clone of commit 44d4981 with an empty build folder (``runs/r18_release_run.rst``), rebuilt both 1.0 revisions byte for byte, made both ECOs and signed them off. Both ECOs pass every sign-off check and every project check; one goal, nets_rerouted, stays open, since the ECO stage routes every signal net again (below), so the sign-off command's verdicts are ``SIGNOFF OPEN`` and not ``SIGNOFF PASS``. The release goes on with that goal in ``signoff/pending``, and the 1.1 views of each revision, from ``make views`` on its ECO database, replace its 1.0 views one for one.

What 1.1 changes
~~~~~~~~~~~~~~~~

- The RTL change is ``eco/overrun/overrun.patch``, which ``make`` applies to a copy under ``build/overrun``, with the model and the bench. rtl/, tb/ and model/ still hold release 1.0 and build its databases unchanged.
- The patched bench adds the run overrun and passes every run of release 1.0 with the new ID. CI runs the patched design's bench, coverage and mutants beside release 1.0's.
- The ECO stage (``flow/eco_overrun.sh`` and the scripts it calls) changes each revision's 1.0 final database by new cells and changed connections only, moves no 1.0 cell, and routes every signal net again (``ECO_ROUTE=full``, the fallback of the specification, section Release 1.1). Routing only the changed nets (``ECO_ROUTE=changed``) stays in the stage but did not converge (records R15 and R16).
- ``make signoff-1.1`` builds release 1.1 (it was ``make signoff`` until release 2.0). It rebuilds the 1.0 stages of both revisions, compares their final databases with release 1.0's by SHA-256 (``runs/release_1.0.sha256``) and stops on a difference (until release 2.0 it signed such a revision off again), makes both ECOs and signs them off, and compares the ECO databases with release 1.1's SHA-256 (``runs/release_1.1.sha256``). Release 1.0's own two-revision run is ``make signoff-1.0``.

- ``make signoff`` takes the lock for each detailed route and each whole sign-off run only, and runs the views, reports, own checks and the comparison of the two ECO databases beside the sign-off runs (``flow/heavy_lock.tcl``, ``flow/heavy.sh``).

Figures of the release run R18
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

R18 (``runs/r18_release_run.rst``) took 18,862 s (5 h 14 min), exit status 0. Both 1.0 final databases had release 1.0's SHA-256, so neither was signed off again at 1.0.

.. list-table::
   :header-rows: 1

   * - Target
     - Base ECO, R18
     - Refit ECO, R18N
   * - core_clk 900 MHz at SS with 5% OCV, sign-off parasitics
     - +4.4 ps (func), +13.3 ps (shift)
     - +2.0 ps (func), +87.0 ps (shift)
   * - Hold at FF, every mode
     - +4.5 ps (``u_sequencer.fetching`` to the new ``events_previous[4]``, scan input)
     - +4.9 ps (``u_vector_net.read_data[108]`` to ``read_data[77]``, scan input)
   * - cfg_clk (core_clk / 2) and fab_clk 1.0 GHz
     - every path of both clocks within the figures above
     - every path of both clocks within the figures above
   * - core_clk and cfg_clk balanced (at most 10 ps apart)
     - -3.5 / +2.6 / +7.1 ps at SS / TT / FF
     - -0.0 / +2.5 / +1.3 ps
   * - Slew, capacitance, port buffers
     - pass; worst slew 282.8 ps at SS against 320
     - pass; worst slew 315.6 ps at SS
   * - Clocks (skew, clock pin slew, port skew)
     - pass; skew 56.4 ps, clock pin slew 34.0 ps
     - pass; skew 49.8 ps, clock pin slew 43.1 ps
   * - Quiet step at most 340 cycles; pass at most 330
     - 324; 321
     - same RTL
   * - Bench, coverage, mutants of the patched design
     - pass; 99.26% lines, 98.27% branches; 96.7% and 80% of mutants caught
     - same RTL
   * - Equivalence with the patched netlist, RTL match, gate-level simulation
     - pass
     - pass
   * - No 1.0 cell moved; [frozen] ports, pin order, outline, placement
     - pass: 0 moved, 540 added, the 71 listed removed, 4 resized (the balance stage's swaps)
     - pass: 0 moved, 553 added, the 71 listed removed, 48 resized (the balance stage's swaps)
   * - Cells added, removed (at most 1,014, 507)
     - 540, 71
     - 553 (17 of them scan data buffers), 71
   * - Nets routed again (at most 2,028)
     - 69,011: open (``signoff/pending``)
     - 78,583: open
   * - Routing, DRC, LVS
     - pass: 0 router violations, opens and shorts; 0 DRC violations on the deck's 258 rules; LVS traced to the cells' pins
     - pass, as for the base
   * - IR drop at most 3% per rail; power
     - 0.82% (5.75 mV); 91.4 mW
     - 1.07% (7.52 mV); 91.8 mW
   * - Die area (at most 44,440 um2; refit also 40,910 um2)
     - 44,433 um2
     - 40,904 um2
   * - Utilization within 2.5 points of 50% (refit 55.5%)
     - 49.9%
     - 55.6%
   * - SLVT at most 28% of cells
     - 4.3% of 129,967
     - 4.3% of 130,379
   * - Own checks: scan shift, four-state, SRAM hold, full sweeps
     - pass (chain 4 now 2,524 flops, chain 6 536; SRAM hold at least 7.8 ps)
     - pass, the base's eight chains (SRAM hold at least 9.6 ps)
   * - Views read back, Liberty model against the block's timing
     - pass; within 0.44 ps of 2,474 port figures
     - pass; within 0.48 ps

The SHA-256 of both 1.1 final databases is in ``runs/release_1.1.sha256`` (f4e497e5... base, c1d2cd51... refit), and ``make signoff-1.1`` compares the ECO databases that it rebuilds with them. A clean ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` of commit 77bde6d on another machine of this kind, with the locked files beside the clone, gave the same two checksums, both 1.0 final databases with release 1.0's, ``SIGNOFF OPEN`` for both ECO configurations with 28 checks passed (lock passed there), every own check and the pin comparison passing, in 20,236 s (5 h 37 min). Release 1.1 therefore rebuilds alike on both machines.

- Base: ``SIGNOFF OPEN kokopu_srs_overrun (not signed off): 27 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults, record``. Setup +4.4 ps (func) and +13.3 ps (shift) at SS, hold +4.5 ps at FF, 0 pins over the slew limit (worst 282.8 ps), skew 56.4 ps, 0 router and DRC violations, LVS, equivalence, bench, coverage and mutants pass; 540 cells added, 71 removed, 0 moved, 4 resized; nets_rerouted 69,011 against 2,028 (open). IR drop 0.82% at 91.4 mW. Every project check passed: utilization 49.9%, SLVT 4.3%, the clock pair at -3.5 / +2.6 / +7.1 ps at SS / TT / FF, scan shift, four-state, SRAM hold, full sweeps, and the views read back within 0.44 ps.
- Refit: ``SIGNOFF OPEN kokopu_srs_north_overrun (not signed off): 27 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults, record``. Its ECO and final databases are byte for byte those of the development run R17bN, and so are its figures: setup +2.0 ps (func) and +87.0 ps (shift) at SS, hold +4.9 ps at FF, 0 pins over the slew limit (worst 315.6 ps), 553 cells added (17 of them scan data buffers), 71 removed, 0 moved, 48 resized; nets_rerouted 78,583 (open); IR drop 1.07% at 91.8 mW. Every project check passed, utilization 55.6% against 55.5%, the clock pair at -0.0 / +2.5 / +1.3 ps, and the views read back within 0.48 ps.
- ``lock`` was not applicable in the release run because its clone stood in a folder without the locked limits beside it; ``signoff run ... --only lock`` on the same commit in our working copy passed for both configurations.
- The refit's frozen-only logic check against the base's ECO passed (ports, logic, pin order), the pin comparison of the two ECO databases gave release 1.0's table unchanged, and the broken copies failed as they must.

Figures of the development run R15
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

R15 made both ECOs on R14's databases stage by stage (``runs/r15_overrun_eco.rst``). The base's first ECO database, from the ECO scripts of commit 4e6b047, went through one whole sign-off run: ``SIGNOFF FAIL kokopu_srs_overrun (not signed off): 24 passed; failed: frozen, routing, drc, lvs, electrical``.

- Passed: equivalence with the patched netlist (16,138 of 16,138 registers), the RTL match, gate-level simulation of the ten runs on both netlists, coverage (99.3% lines, 98.3% branches) and mutants (29 of 30, 16 of 20), setup +27.0 ps (func) and +7.9 ps (shift) at SS, hold +4.2 ps at FF, clocks, IR drop 0.81% at 91.4 mW, placement with no 1.0 cell moved, and the goals (512 cells added, 71 removed, 1,027 nets routed again).
- Failed: 32 LVS shorts, routing markers (corner spacing, end-of-line keep-out), 106 DRC markers, 173 pins over the slew limit, and a frozen list that named fill cells, which sign-off does not count.
- The views of that database were written and read back, the Liberty model within 0.44 ps of the block's own timing.

The fixes of all five failures are in the ECO stage. The routing of the changed nets with the fixes did not come out clean in R15 or R16: the router does not judge the convex corners and line ends of held 1.0 wiring, and neither keep-outs at the checker's markers nor rounds of only the named nets converged (``runs/r16_overrun_eco.rst``).

Figures of the development run R16
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

R16 (``runs/r16_overrun_eco.rst``) set the routing of only the changed nets aside after keep-outs at the checker's markers and rounds of only the named nets did not converge, and routed the base's ECO by the fallback, every signal net again, on R15's base edit. Its final database went through a sign-off run of the layout and timing groups only: ``SIGNOFF FAIL kokopu_srs_overrun (not signed off): 10 passed; failed: electrical, goals``.

- Passed: [frozen] ports, pin order, outline and placement (no 1.0 cell moved; 540 cells added, the 71 listed removed, 3 resized), routing (0 violations, opens and shorts), DRC (0 in the deck's default draw of windows), LVS, setup +22.0 ps (func) and +43.5 ps (shift) at SS, hold +4.6 ps at FF, clocks, slew and capacitance (worst slew 316.7 ps against 320).
- Failed: one port (``step_in_valid``) met a new gate beside its buffer, which the ECO's edit now avoids; and nets_rerouted, 69,274 against 2,028, which the full reroute cannot meet and which is listed in ``signoff/pending``.
- R16b, the corrected edit routed and finished the same way, ``--only lock,frozen,slack,electrical``: port_buffers, frozen and slack pass (hold +1.2 ps at FF), and 9 pins of new cells are over the slew limit at SS (worst 324.3 ps against 320), which is open: the edit repairs new nets on estimated wires, with no margin for the full reroute's detours.
- Not run on it: the bench, equivalence and power groups, the views and the project's own checks. The refit has no routed 1.1 database.

Figures of the development runs R17 and R17bN
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

R17 (``runs/r17_overrun_eco.rst``) ran ``make ... signoff-design`` for each revision's ECO on R14's databases, with the full reroute. The base's ECO is from the scripts of commit 8ef07cb, the refit's second ECO (R17bN) from commit 6b3dc83.

- Base: ``SIGNOFF OPEN kokopu_srs_overrun (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record``. Setup +10.9 ps (func) and +33.9 ps (shift) at SS, hold +0.9 ps at FF, 0 pins over the slew limit (worst 283.8 ps), 0 router and DRC violations, LVS, equivalence, bench, coverage and mutants pass; 540 cells added, 71 removed, 0 moved, 2 resized; nets_rerouted 69,135 against 2,028 (open). Every project check passed, the clock pair at -4.5 / +3.3 / +8.9 ps at SS / TT / FF, and the views read back.
- Refit: ``SIGNOFF OPEN kokopu_srs_north_overrun (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record``. Setup +2.0 ps (func) and +87.0 ps (shift) at SS, hold +4.9 ps at FF, 0 pins over the slew limit (worst 315.6 ps), 0 router and DRC violations, LVS, equivalence, bench, coverage and mutants pass; 553 cells added (17 of them scan data buffers), 71 removed, 0 moved, 48 resized (the balance stage's Vt swaps); nets_rerouted 78,583 against 2,028 (open). Every project check passed, utilization 55.6% against 55.5%, the clock pair at -0.0 / +2.5 / +1.3 ps, and the views read back within 0.48 ps.
- The refit's frozen-only logic check against the base's ECO database passed (ports, logic, pin order), the pin comparison of the two ECO databases gave release 1.0's table unchanged, and their broken copies failed as they must.
- Fixed on the way: the buffer that the edit gives the new loads of an old net now stands at the mean of its loads (R16b's slew misses), and a new register takes the nearest scan enable leaf of its source and polarity, with a buffer on a scan data link of more than 20 um (R17N's slew misses at scan pins).

Open items
~~~~~~~~~~

- nets_rerouted (at most 2,028) stays open in ``signoff/pending`` for both ECOs: routing only the changed nets did not converge in the fourth attempt on this design (records R15 and R16) nor in a fifth that removed the wires of the nets named by DRT-1231 (record R17), so the ECO stage routes every signal net again (R18: 69,011 in the base, 78,583 in the refit).
- Time of the release run: 18,862 s (5 h 14 min) in R18 on this machine, against about six hours. The lock's chain of six detailed routes and two sign-off runs ran without a gap from 54 minutes after the start to the end (R18 record). A slower machine of this kind, on which release 1.0's run took 5 h 32 min against R14's 4 h 45 min here, would need about 6 h 6 min.
- Margins are thin in both ECO databases: the base's setup +4.4 ps at SS and hold +4.5 ps at FF, the refit's setup +2.0 ps at SS (a lane 1 multiply-add path that the full reroute moved; the balance stage took it from -14.1 ps by 40 SLVT swaps). Each full reroute gives the 1.0 paths new wires, so these figures move from run to run.
- The shift-mode setup at SS of the 1.0 reset path from ``core_rst_n`` fell in the refit from +116.6 ps to +87.0 ps, because the ECO's split buffers for the new registers' reset doubled the load of a 1.0 inverter on that path (R18 record); it stays well above zero.
- After the release run, on its two ECO databases, nine of the broken-input checks (``make check-slvt-bad scan-shift-bad sram-hold-bad clock-pair-bad views-bad`` with each ECO's make variables) each failed as expected on both; the floorplan's utilization case and the RTL's four-state case of ``make backend-checks-bad`` have no ECO form and were not run on them (they ran on R14's databases).
- CI runs two bench groups now and took 1,241 s on a clean clone of commit ea3008f with no other run on the machine (1,640 s on 323bddc beside a detailed route), against the aim of 20 minutes.
- The patched bench cannot show that the step count does not wrap at 17 bits, which needs a step of at least 131,072 cycles (testbench note). Mutant draws with other seeds (1 and 2) missed the 85% bar on 1.0 logic, and one mutant of the new logic (the count register without reset) cannot be seen at any port.
- The items of release 1.0 below stay open.

Release 1.0
-----------

Release 1.0 holds both revisions of the block, ``kokopu_srs`` (base, die 297.054 x 149.580 um) and ``kokopu_srs_north`` (refit, die 297.054 x 137.700 um), with their hand-off views from ``make views`` and the pin comparison of the two. Its figures come from the release run R14, one ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean checkout of commit e4fdfe4 with an empty build folder (``runs/r14_release_run.rst``). Both revisions ended ``SIGNOFF PASS`` in that run, and every project check passed on both.

What 1.0 contains
~~~~~~~~~~~~~~~~~

- The RTL of the tile (``rtl/``), its specification, interface note, accuracy study and design review (``doc/``), and the reference model with its case generator (``model/``).
- The testbench (``tb/``) and its runs in the sign-off command's bench, coverage and mutant checks, and the project's own checks (``tests/``, ``flow/check_*``).
- The flow from RTL to GDS (``flow/``, ``constraints/``): synthesis, floorplan with scan, placement, clock trees, routing, the ECO and balance stages, GDS, and the views (GDS, LEF abstract, Liberty model at SS, TT and FF in func mode, final netlist, SPEF at each corner, SDC of each mode). Both revisions come from the same scripts, the revision being chosen by ``REVISION``.
- The sign-off configurations of both revisions (``signoff/``), which include the specification's locked limits.
- ``doc/integration.rst`` for the chip integrator, and ``doc/pin_comparison.rst``, written by ``make pin-comparison`` from the two final databases.

Figures
~~~~~~~

- Base revision: ``SIGNOFF PASS kokopu_srs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``. Setup +27.0 ps at SS (func) and +17.0 ps (shift), hold +4.7 ps at FF, 0 pins over the slew limit, worst clock pin slew 39.9 ps, clock pair within 7.3 ps at every corner, IR drop 0.81%, 91.4 mW on the workload, die 44,433 um2, utilization 49.8%. The databases are the same as those of R13 and R12b.
- Refit: ``SIGNOFF PASS kokopu_srs_north: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``. Setup +3.9 ps at SS (func) and +116.6 ps (shift), hold +2.7 ps at FF, 0 pins over the slew limit, worst clock pin slew 39.4 ps, clock pair within 6.3 ps at every corner, IR drop 1.06%, 91.8 mW, die 40,904 um2, utilization 55.4%. [frozen] ports, logic and pin order pass against the base's final database of the same run.
- The pin comparison of the two final databases passes for all 824 ports, and fails on a broken copy.
- The Liberty models read back within 0.44 ps (base) and 0.54 ps (refit) of the block's own timing of the same 2,474 port figures at each corner.

.. list-table:: Release 1.0, targets and results (R14 and R14N)
   :header-rows: 1

   * - Target
     - Base, R14
     - Refit, R14N
   * - core_clk 900 MHz at SS with 5% OCV, after routing, sign-off parasitics
     - +27.0 ps (func), +17.0 ps (shift)
     - +3.9 ps (func), +116.6 ps (shift)
   * - Hold at FF, every mode
     - +4.7 ps (port ``step_in_data[26]``, both modes)
     - +2.7 ps (``g_lane[3].u_lane.in_data[22]`` to ``g_lane[3].u_lane.source_bank[0]``, both modes)
   * - cfg_clk (core_clk / 2) and fab_clk 1.0 GHz
     - every path of both clocks within the figures above
     - every path of both clocks within the figures above
   * - core_clk and cfg_clk balanced (at most 10 ps apart at the registers)
     - -7.3 / +1.4 / +7.3 ps at SS / TT / FF
     - +5.0 / +6.3 / +4.9 ps at SS / TT / FF
   * - Slew, capacitance, fanout
     - 0 pins over at every corner in both modes; worst slew 306 ps at FF against 320; worst clock pin 39.9 ps against 60
     - 0 pins over; worst clock pin 39.4 ps against 60
   * - Quiet step at most 340 cycles
     - 324 (workload); 338 worst case (16 sources on one node, R10's bench run)
     - same RTL
   * - Update pass or re-solve at most 330 cycles
     - 321
     - same RTL
   * - About 50,000 cells
     - 119,677 at synthesis (111,812 logic cells), 129,498 placed; open against the plan, see below
     - same netlist; 129,897 placed
   * - Die area at most 44,440 um2 (refit: also at most 40,910 um2)
     - 44,433 um2 (297.054 x 149.580 um)
     - 40,904 um2 (297.054 x 137.700 um)
   * - Utilization: 50% (refit 55.5%) of the area free of macros and halos, within 2.5 points
     - 49.8% (own definition, below)
     - 55.4%
   * - SLVT at most 28% of cells
     - 4.2%
     - 4.3%
   * - Static IR drop at most 3% per rail
     - 0.81% (5.65 mV) at the workload power of 91.4 mW, of which 60.5 mW is the macros' stated power
     - 1.06% (7.42 mV) at 91.8 mW
   * - Bench, coverage and mutants
     - every run passes; 99.2% lines, 98.2% branches; 96.7% and 80% of mutants caught
     - same RTL, same figures
   * - Equivalence, RTL match, gate-level simulation, crossings
     - all pass; the RTL match proves 16,372 of 16,384 registers, and 12 compare points of the probe buffer's beat counters and header rest on 20,000 random cycles (the tool's note: not a full proof)
     - all pass; [frozen] ports, logic and pin order pass against the base's final database
   * - DRC, LVS, routing
     - pass: 0 router violations, 0 DRC violations on the deck's 258 rules, LVS traced to the cells' pins (ASAP7 has no LVS deck)
     - pass: 0 router violations, 0 DRC violations

The SRAMs have only a typical timing view, so every timing and power figure on a path through a macro is an estimate. The record figures of R14 and R14N are in ``runs/signoff.csv`` (``--record``).

Changes since R13
~~~~~~~~~~~~~~~~~

- The balance stage gives the cells of each hold path still below zero at FF after the last routing their RVT twins of the same footprint, from the launching register on, which changes no wire. In the refit this took three flops of lane 2's multiply-add to RVT and its hold from -6.0 ps to +2.7 ps. The base had no such path and its databases did not change.
- Detailed routing takes 14 threads under the lock, which shortened the two-revision run by about 53 minutes (17,119 s against 20,279 s).

Open items
~~~~~~~~~~

- Cell count: about 120,000 cells at LANES = 4 against the plan's 50,000 (specification, size section). Two lanes would miss the 340-cycle step bound.
- Hold at FF is thin in both revisions: +4.7 ps in the base at a port input and +2.7 ps in the refit. The refit's margin rests on the balance stage's RVT swaps, which are measured on the flow's extraction; it gave the sign-off figure to 0.1 ps on the refit's worst paths.
- The ECO round routes every signal net again (33 to 39 minutes at 14 threads in R14). Three attempts at routing only the edits failed (R10 and R12 records).
- The two-revision ``make signoff`` took 17,119 s (4 hours 45 minutes) in R14, most of it in the four detailed routes and two sign-off runs that take one lock in turn for memory.
- The rtl check proves 16,372 of 16,384 registers; 12 compare points of the probe buffer rest on 20,000 random cycles.
- The SRAMs have only a typical view, so every timing and power figure through a macro is an estimate.
- CI takes about 24 minutes against an aim of 20; most of it is a single-threaded repair inside timing-driven global placement.
- The tree stage's cfg_clk pad chain ends in a BUFx2 that drives a long net to the root, which is why the pair is balanced again after routing. In the refit the ECO stage's two pads moved the pair from +37.8 ps to -31.1 ps at SS once routed, and the balance stage brought it back to +5.0 ps. The pads' legalized placement was not read.
- ``make backend-checks-bad`` is not part of ``make signoff``. It ran on the final databases of R14 and R14N by hand, where every broken input failed.
