R19T: metal-only trial on R19's base
====================================

R19T is the first metal-only trial of release 2.0 (design review, case 35), run by ``make metal-trial-base THREADS=4 ROUTE_THREADS=4 SIGNOFF_JOBS=4`` with the flow of commit 16df7bb on a copy of R19's base final database (the development build of ``runs/r19_respin.rst``), in the working copy, beside the release run R20. It was started under the kernel's OOM score of 1000 and a nice level of 10 for its sign-off run, so that the release run kept memory and processors first.

The edit
--------

``flow/metal_trial.tcl`` read the final database with the SS parasitics of its views and chose the spare buffer ``spare_g000_buf`` and the net ``_008849_``, whose one load ``_114940_/C`` had 311.4 ps of setup slack at SS and lies within 3.6 um of span of the buffer. It took the buffer's input off its tie net ``spare_g000_lo`` and put the buffer between the net and that load, on a new net ``spare_g000_buf_trial``. No cell was added, moved, resized or removed, and the logic is unchanged (a buffer in series).

Routing of the changed nets
---------------------------

The ECO stage's rounds (``flow/eco_route.tcl``, ``flow/eco_splice.tcl``) routed only the changed nets:

- Round 1: the three changed nets (``_008849_``, ``spare_g000_buf_trial``, ``spare_g000_lo``) routed in a scratch session in which the other 129,802 nets were held as 2,551,238 special shapes; detailed routing took 7 s and ended with 0 violations. The router's checker on the spliced database found 1 violation at the new net on M3 (14.14, 12.75 um), and the next round took it as a keep-out.
- Round 2: the net ``spare_g000_buf_trial`` alone, 0 violations in the scratch session and in the spliced database.

No DRT-1231 (a pin without an access point) arose in either round, and no held net had to be released. Edit, both rounds and the final stage took 11 minutes (15:12 to 15:24 UTC). The scratch and splice sessions peaked at about 18 GB.

Sign-off
--------

The first sign-off run of the trial (``signoff run signoff/kokopu_srs_v2_trial.toml --only logic,layout,decks,timing,goals -j 4``, the target's first form) ended::

   SIGNOFF FAIL kokopu_srs_v2_trial (not signed off): 22 passed; failed: goals; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, rebuilt, levels, faults, record

- goals: cells_added 0, cells_moved 0 and nets_rerouted 3 (at most 20) passed; the locked limits' two bench goals (quiet step and pass cycles) were errors, since a run without the bench group measures no bench figure. The target now runs the whole sign-off instead.
- frozen passed 5 of 5 against R19's base final database: base_layers, logic, ports, pins and outline.
- Timing: setup +15.993 ps (func) and +139.8 ps (shift) at SS, hold +6.363 ps at FF, the same as R19's base to the picosecond: the changed net is not on a worst path.
- routing (6 of 6), DRC (3 of 3), LVS (7 of 7), electrical, power, IR, placement and the RTL match passed.

The clock-pair check on the trial's own extraction read -7.2 / +3.0 / +8.8 ps at SS / TT / FF, the figures of R19's base.

The whole sign-off run of the trial (``signoff run signoff/kokopu_srs_v2_trial.toml -j 4``) passed 26 checks, lock, bench, coverage, design, gatesim, frozen, LVS, DRC, the timing groups and IR among them, and was then ended by the kernel's OOM killer after 38 minutes, while the release run's detailed route ran beside it; as intended by its OOM score, no process of the release run was touched. routing, rtl, mutants and goals had not reported, so the whole run has no verdict. Its rerun is open.

Routed access
-------------

In release 1.1 (R15 to R17) the cells that the ECO added (540 in the base, R16) were placed after routing where fill had stood, under 1.0's wires, and routing only the changed nets (over 1,000 of them) stalled on violations in the spliced database or stopped on pins without access points (DRT-1231, R17; design review, case 23). Here the spare buffer's pins were placed before routing and reached by the router at once, and only the three changed nets were routed again. One trial is consistent with the lack of routed access having caused the earlier failures, but it does not prove it: the earlier ECOs also changed far more cells and nets in crowded regions.

Not run
-------

- The whole sign-off run's verdict (ended by the OOM killer, above).
- The refit's trial on R19N.
- The trials on the release run's final databases.
