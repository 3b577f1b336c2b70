R24: release run of 2.0 from the repair stage, with the leaf move and the wires taken back
==========================================================================================

R24 is release 2.0's release run continued in R23's clone (``/var/cache``, the same build folder, beside the same copy of the project's locked files): ``git pull`` and again ``make signoff THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record``. Every stage up to the ECO stage was kept by its key; the repair stage ran again in both revisions, since its scripts changed. The base is R24, the refit R24N.

Starts
------

- 02:36 UTC, commit df59439 (R23's record, with commit 0331703's listing of the nets left without wires). ``release-1.0-inputs`` and ``make ports-bench-bad`` passed (15 of 17 bench items, exactly restart and host_timing failing). The base's repair stage listed R23's three nets of its one swap (``3 nets to route, 3 of them without the wires that they had``); their first round left 2 violations after 24 iterations and named 35 held nets, and the second round had 38 nets. The make was stopped at 03:08 to add the leaf move below.
- 03:08 UTC, commit 5ff3679 (the leaf move). Stopped after seconds, to add the heavy lock to the rounds' splices (commit 61a6805): at 03:05 a probe of the repair stage, outside make in a folder of its own, had its splice ended by the kernel for want of memory (21.6 GB) while the run's own splice held 23.8 GB.
- 03:09 UTC, commit 61a6805. The base's rounds grew from 5 nets to 11, 16 and 116 in four rounds (shorts with the supply vias on M3 beside R23's three nets, and end-of-line and spacing markers with keep-outs); the fourth round waited for the lock behind the refit's sign-off run. The refit's repair stage routed its 8 nets in two rounds. The make was stopped at 03:53 to take the three nets' wires back instead of routing them.
- 03:53 UTC, commit 923e92f. The run below.

Changes since R23
-----------------

- Registers far from their leaf buffer (commit 5ff3679; design review, case 43). R23's base failed the clock slew at TT: 69.093 ps against 60 ps at u_pass_through.stage2_data[1]/CLK, and 60.01 ps at both flops of the fab_clk reset synchronizer, all on clknet_leaf_45_fab_clk, whose buffer (BUFx8 at 182, 3 um) drove 26.9 fF of wire out to 112.3 um on one side and 57 um on the other. A survey of R23's final databases outside make, with sign-off's typical libraries and its TT extraction, found every other register of both revisions within 50 um of its leaf buffer, at 44.9 ps or less (the refit's largest register distance 46.2 um). The repair stage now moves each register more than 50 um from its leaf buffer to the sibling leaf on the same branch net whose buffer is nearest, where that one is at most half as far.
- Wires taken back (commit 923e92f). The incremental global route around the repair stage's resizer removes the wires of the nets on a swapped cell. A net that the repair left with the same pins at the same places now takes its wires back from the ECO stage's database, opcode by opcode, instead of being routed by the rounds.
- The rounds' splices of the repair stage and of the metal-only trial take the heavy lock (commits 61a6805, 5a1b2c6).

Stage figures
-------------

Slack on the stages' own parasitics at SS for setup and FF for hold.

.. list-table::
   :header-rows: 1

   * - Stage
     - Base
     - Refit
   * - Synthesis to ECO
     - kept from R23 by their keys
     - kept from R23 by their keys
   * - Repair (setup 0 ps, hold 6 ps)
     - 616 s; u_pass_through.stage2_data[1] moved from clknet_leaf_45_fab_clk (buffer 112.3 um away) to clknet_leaf_44_fab_clk (2.8 um); the reset synchronizer's flops (57 um) and u_device_eval.g_device[1].u_drop.s1_a[29] (58.5 um) stayed, no sibling leaf being half as far; one endpoint below 0 ps, one cell to SLVT, setup from -6.64 to +2.48 ps, hold +6.61 ps; net2211, _102324_ and net13617 took their wires back; the 2 clock leaves routed in round 1 with 0 violations
     - 1,066 s; no register moved; 4 hold buffers, hold +6.28 ps before their wires; 8 nets routed in two rounds, as in R23; its database equals R23N's byte for byte, so the balance and final stages were kept by their keys
   * - Balance
     - 533 s; the clock pair -9.1 / +9.6 ps at SS / FF by 7 cells of core_clk to SLVT; func setup +19.06 ps, hold +7.31 ps, shift setup +75.27 ps; 14 setup cells to SLVT; SLVT 4.2% of 132,506 cells
     - kept (R23N: func setup +33.32 ps, hold +7.31 ps)
   * - Final
     - 37 s
     - kept

On the base's repair-stage database the clock pins of clknet_leaf_45_fab_clk read 33.6 ps at TT and the moved register 16.9 ps, by sign-off's extraction method repeated outside make (OpenRCX with the platform's rules and via resistances; on R23's final database it gave sign-off's 69.093 ps and 60.01 ps again).

Verdicts
--------

**Refit (R24N): ``SIGNOFF PASS kokopu_srs_north_v2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``** (whole sign-off run, 04:12 to 04:55 UTC, ``build/kokopu_srs_north_v2/logs/signoff.log`` of the clone). Its final database is R23N's, so its figures are R23N's: setup +33.3 ps at SS (func; shift +105.4 ps), hold +7.3 ps at FF, 133,891 cells, SLVT 4.4%, utilization 57.0% (target 55.5% within 2.5 points), clock slew at TT 37.8 ps at most (0 of 16,333 pins over), the clock pair -0.8 / +2.9 / +3.9 ps at SS / TT / FF, reset outputs within their bound (worst 444.1 ps against 500 ps at SS), 0 opens, 0 router violations, IR drop 0.97%, quiet step 324 cycles, pass 321. Its rows in ``runs/signoff.csv`` are unchanged from R23N's.

**Base (R24), first sign-off run: ``SIGNOFF FAIL kokopu_srs_v2 (not signed off): 28 passed; failed: clocks``** (04:55 to 05:37 UTC). The only failures were the two pending rows of R23's clock slew, which no longer fail::

   fail pending/slew/func/TT: nothing fails under the pending row kokopu_srs_v2:clocks:slew/func/TT: remove the row
   fail pending/slew/shift/TT: nothing fails under the pending row kokopu_srs_v2:clocks:slew/shift/TT: remove the row

Every other group passed, routing, lvs and parasitics among them (0 of 131,012 nets open, 0 of 130,838 loaded nets without parasitics). Its figures: clock slew at TT 44.8 ps at most (u_device_eval.g_device[1].u_drop.s1_a[29], 0 of 16,333 pins over), setup +19.1 ps at SS (func; shift +75.3 ps), hold +7.3 ps at FF, 132,506 cells, 0 router violations, IR drop 1.22%, quiet step 324 cycles, pass 321. Own checks in the same make: utilization 50.9% (target 50% within 2.5 points), SLVT 4.2%, the clock pair -9.1 / +2.1 / +9.6 ps at SS / TT / FF, reset outputs within their bound (worst 393.1 ps against 500 ps at SS), spare cells (100 complete groups, 16,139 registers within 30 um), scan shift, four-state and SRAM hold passed. The two rows were removed from ``signoff/pending`` (commit 02ceb54).

**Base (R24), second sign-off run: ``SIGNOFF PASS kokopu_srs_v2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``** (``signoff run signoff/kokopu_srs_v2.toml -j 14 --record`` under the heavy lock in the clone at commit 02ceb54, on the same final database, 05:42 to 06:20 UTC; the make's stages and own checks had run in the make above). Its figures equal the first run's: setup +19.1 ps (func) and +75.3 ps (shift) at SS, hold +7.3 ps at FF, clock slew at TT 44.8 ps at most, IR drop 1.22%. Its rows in ``runs/signoff.csv`` differ from R23's only in power (91.80 mW) and wire length (854,236 um).

The comparison of the two revisions passed in the same make: the refit's frozen-only logic check against the base (``PASS frozen 3 of 3``), the pin comparison (824 ports, the table equals ``doc/pin_comparison.rst``), the base failing the refit's utilization target (50.9%), and the refit with a spare flop renamed failing the logic check.

Metal-only trials
-----------------

``make metal-trial-north THREADS=8 SIGNOFF_JOBS=14`` and ``make metal-trial-base THREADS=8 SIGNOFF_JOBS=14`` were started in the clone at 05:00 and 05:42 UTC on R24's final databases.

**R24T, the base's trial: ``SIGNOFF PASS kokopu_srs_v2_trial: 29 passed``** (06:26 to 07:05 UTC). spare_g000_buf was put between _005042_ and its load _110522_/A2 (setup slack 345.9 ps at SS, 2.7 um of span); the three changed nets routed in round 1 with 0 markers. frozen passed against R24's base (base_layers, logic, ports, pins, outline: 0 changes), and the goals: cells_added 0, cells_moved 0, nets_rerouted 3 (at most 20). Setup +19.1 ps, hold +7.3 ps and the clock pair on the trial's own extraction (-9.1 / +2.1 / +9.6 ps) equal the base's.

**R24NT, the refit's trial: failed in its routing.** spare_g000_buf was put between _009669_ and its load _116079_/B (setup slack 319.2 ps at SS, 3.0 um of span); round 1 routed the three changed nets with one marker; rounds 2 to 6 routed two nets each, held nets that the markers named or released between the new buffer and the west edge (_005160_, _005161_, net13556, net14149, net7784); round 6's detailed route, with ten more held nets added (seven of them pt_in_data port nets), left one short between _005160_ and a keep-out on M2 at (1.35, 12.56) um, so the trial stopped with ``metal_trial: FAIL violations left after 6 rounds`` and no sign-off run followed. It is the refit's first metal-only trial (R19T and R20T were on the base). What was not tried: the specification's fallback of a full reroute of the trial, with the shift that it gives (section Release 2.0), another net or spare group for the edit, and rounds that route the changed nets again with the released ones.

The lock's periods (``build/.heavy.lock.log`` of the clone)::

   04:00:50 to 04:02:27  the base's and the refit's repair rounds
   04:08:45 to 04:09:19  the refit's repair round 2
   04:12:24 take kokopu_srs_north_v2 signoff   04:55:19 free
   04:55:19 take kokopu_srs_v2 signoff         05:37:49 free   (waited from 04:14:23)
   05:42:29 take kokopu_srs_v2 signoff again   06:20:43 free
   06:25:54 to 06:26:31  the refit's trial, round 2
   06:26:33 take the base's trial sign-off     07:04:50 free
   07:04:50 to 07:16  the refit's trial, rounds 3 to 6

Broken copies of the own checks
-------------------------------

``make v2-checks-bad THREADS=8`` in the clone on R24's final databases (07:17 to 07:32 UTC): exit status 0, and all 30 broken inputs, 15 in each revision, failed their checks as expected: utilization, SLVT, scan shift, four-state, clock pair, SRAM hold, the five views (Liberty, LEF, GDS, SDC, SPEF), the spare cells (a group removed, a spare flop's SE open) and the reset outputs (arcs off, bound lowered).

Noticed and left alone
----------------------

- Clock gates are not among the 16,333 pins of sign-off's clock slew check. In R23N's layout, which R24N keeps, the clock inputs of u_element's and lane 0's gates read 72.5 ps and 71.1 ps at TT (the same survey), on a level-one branch of core_clk whose buffers span about 98 um; the base's worst gate input is 58.6 ps (lane 3). The SDC sets no clock-path transition limit. Repairing them needs the tree stage, whose change builds both revisions anew.
- The repair stage's comment on the nets that take their wires back names R24's first start for the growth to 116 nets, which came in its third start; the first start's rounds had grown to 38 nets in round 2. Correcting the comment changes the stage's key, so it was left for the next change of the stage.
- The copy of a net's wires in the repair stage repeats the splice's copy (``flow/eco_splice.tcl``), which is an input of the ECO stage's key; sharing one procedure would build the ECO stage of both revisions again.
