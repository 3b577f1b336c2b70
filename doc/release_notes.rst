Kokopu-SRS release notes
========================

Release 1.1 (not yet released)
-------------------------------

Release 1.1 adds the step deadline (interface note, sections Step deadline and Changes from release 1.0) to both revisions' release 1.0 layouts as an ECO. Its sources, the ECO stage, its sign-off configurations and the release flow are in this repository. Routing only the changed nets did not converge, and the ECO stage now routes every signal net again (below). In the development runs R17 and R17bN both revisions' ECOs pass every sign-off check but the nets_rerouted goal, which stays open (``SIGNOFF OPEN``). The release run, one ``make signoff`` from a clean checkout that rebuilds both 1.0 revisions, makes both ECOs and signs them off, has not run yet. Until it has, release 1.1 is not signed off, and the views of release 1.0 stay the ones to use.

What 1.1 changes
~~~~~~~~~~~~~~~~

- The RTL change is ``eco/overrun/overrun.patch``, which ``make`` applies to a copy under ``build/overrun``, with the model and the bench. rtl/, tb/ and model/ still hold release 1.0 and build its databases unchanged.
- The patched bench adds the run overrun and passes every run of release 1.0 with the new ID. CI runs the patched design's bench, coverage and mutants beside release 1.0's.
- The ECO stage (``flow/eco_overrun.sh`` and the scripts it calls) changes each revision's 1.0 final database by new cells and changed connections only, moves no 1.0 cell, and routes every signal net again (``ECO_ROUTE=full``, the fallback of the specification, section Release 1.1). Routing only the changed nets (``ECO_ROUTE=changed``) stays in the stage but did not converge (records R15 and R16).
- ``make signoff`` now builds release 1.1. It rebuilds the 1.0 stages of both revisions, compares their final databases with release 1.0's by SHA-256 (``runs/release_1.0.sha256``, signing a revision off again if they differ), makes both ECOs and signs them off. Release 1.0's own two-revision run is ``make signoff-1.0``.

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

- Neither revision of release 1.1 is signed off, and the release run has not run. The release run also has to show the stage times and the lock's busy periods of one ``make signoff`` against the six hours that it may take.
- The ECO's routing: routing only the changed nets did not converge in the fourth attempt (records R15 and R16), nor in a fifth that removed the wires of the nets named by DRT-1231 one try at a time (record R17). The stage routes every signal net again, and the nets_rerouted goal (at most 2,028) stays open in ``signoff/pending`` with its figures (R17: 69,135 in the base, 78,583 in the refit).
- Time of the release run: with the fallback, each ECO adds a full detailed route (44 minutes at eight threads in R17) under the lock that serializes detailed routing. With the 1.0 sign-off runs left out when the checksums match, the estimate from R14's and R17's stage times is about 6 h 10 min at R14's 14 routing threads, against the six hours that it may take (design review, case 25); it has not been measured. Two full reroutes side by side do not fit in memory: the router's stubborn-tiles passes reached 30.8 GB in R17.
- Margins are thin in both ECO databases: hold +0.9 ps at FF in the base, setup +2.0 ps at SS in the refit (a lane 1 multiply-add path that the full reroute moved; the balance stage took it from -14.1 ps by 40 SLVT swaps). Each full reroute gives the 1.0 paths new wires, so these figures move from run to run.
- The shift-mode setup at SS fell from +17.0 ps to +7.9 ps in the base's first ECO on a 1.0 reset path, and came back to +43.5 ps once every net was routed again (R16); the cause was not traced.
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
