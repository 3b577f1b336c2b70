R18: the release run of 1.1
===========================

R18 is one ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone of commit 44d4981, with an empty build folder and an empty HOME, started at 21:34:39 and ended at 02:49:01 the next day (18,862 s (5 h 14 min)), exit status 0. It rebuilt both revisions of release 1.0 side by side, compared their final databases with release 1.0's by SHA-256, made both overrun ECOs with the full reroute, ran the whole ``signoff run -j 8 --record`` of each ECO with its five worst paths and the project's own checks, and, beside the refit's sign-off run, ran the refit's frozen-only logic check against the base's ECO, the pin comparison of the two ECO databases and the broken copies. Routing threads were 14 (the default), the other stages 8, as in R14. R18 names the base's part of the run and R18N the refit's.

What changed since R17
----------------------

R17 estimated one ``make signoff`` of release 1.1 at about 6 h 10 min (design review, case 25), over the six hours that it may take. Its time went where the lock kept one revision waiting while the other held it for work that needs little memory. Commit 44d4981 cut that time at those causes, and changed no stage script of release 1.0:

- The lock is taken by ``detailed_route`` alone (``flow/heavy_lock.tcl``, which runs a stage script with its ``detailed_route`` under the lock). Before, the route and ECO stages held it from start to end, with their global routing, repair and extraction, during which the other revision could not route; in R18 that part took 15 and 16 minutes of the two route stages and 12 and 15 minutes of the two 1.0 ECO stages (stage time less the lock's wait and hold, below). The overrun ECO's edit and global routing run outside it as well.
- Each revision's whole sign-off run starts as soon as its GDS is written, and its views, clock reports, ECO reports and own checks run beside it (38 minutes after the sign-off run in R17bN). The sign-off command reads only the synthesized netlist, the final database and the GDS.
- The 1.0 views, which only the ECO's slack reports read, are built after the ECO's final stage, while the other revision routes. Before, they held up each ECO by about 11 minutes.
- The comparison of the two ECO databases runs beside the sign-off runs, once both ECO finals are written; its frozen-only run takes no lock.
- Every wait, take and free of the lock is logged with its time (``flow/heavy.sh``), which gives the lock's busy periods below.
- ``make signoff`` had become a no-op: since release 1.0's target moved to ``make signoff-1.0``, the ``signoff/`` folder made ``signoff`` look up to date, as ``make -n signoff`` showed before this run. It is phony again.

The ECO scripts are those of commit 6b3dc83, as in R17bN. For the base this is their first whole run: R17's base database came from 8ef07cb, and 6b3dc83 changed which scan enable leaf a new register takes.

Stages
------

Both revisions' 1.0 final databases have release 1.0's SHA-256 (``runs/release_1.0.sha256``), so neither was signed off again at 1.0, and the refit's ECO and final databases are byte for byte those of R17bN, which routed at six threads. The base's are new (scripts of 6b3dc83, above).

.. list-table:: R18 and R18N, wall time by stage (``logs/times.txt`` of each build folder)
   :header-rows: 1

   * - Stage
     - Base 1.0
     - Refit 1.0
     - Base ECO (R18)
     - Refit ECO (R18N)
   * - Synthesis
     - 120 s
     - 118 s
     - 168 s (patched RTL)
     - 165 s
   * - Floorplan, placement
     - 15 s, 922 s
     - 15 s, 866 s
     -
     -
   * - Tree
     - 1,317 s
     - 615 s
     -
     -
   * - Route (with the wait for the lock)
     - 2,333 s
     - 4,165 s
     -
     -
   * - ECO (with the wait for the lock)
     - 3,841 s
     - 3,890 s
     - 3,029 s: edit, 8 hold buffers, full reroute (26 minutes of detailed routing, peak 30.3 GB)
     - 3,409 s: edit, 17 scan data buffers, full reroute (35 minutes, peak 29.3 GB)
   * - Balance
     - 400 s
     - 275 s
     - 316 s: clock pair -10.7 to -3.5 ps at SS by 2 SLVT swaps, hold -4.61 to +3.12 ps by 2 RVT swaps, setup +4.35 ps (flow's extraction)
     - 236 s: as in R17bN, 48 swaps, setup -14.11 to +2.02 ps
   * - Final (GDS)
     - 37 s
     - 31 s
     - 33 s
     - 33 s

The lock's busy periods (``build/.heavy.lock.log``), in order of taking; the lock was free only for the first 54 minutes, before the base's first detailed route:

.. list-table::
   :header-rows: 1

   * - Holder
     - Asked
     - Held
     - Length
   * - Base 1.0, route
     - 22:28:36
     - 22:28:36 to 22:52:55
     - 24 min
   * - Refit 1.0, route
     - 22:33:12
     - 22:52:55 to 23:26:15
     - 33 min
   * - Base 1.0, ECO
     - 23:02:32
     - 23:26:15 to 23:54:37
     - 28 min
   * - Refit 1.0, ECO
     - 23:38:16
     - 23:54:37 to 00:28:24
     - 34 min
   * - Base ECO, full reroute
     - 00:11:06
     - 00:28:24 to 00:57:34
     - 29 min
   * - Refit ECO, full reroute
     - 00:42:54
     - 00:57:34 to 01:35:52
     - 38 min
   * - Base ECO, whole sign-off run
     - 01:17:14
     - 01:35:52 to 02:11:59
     - 36 min
   * - Refit ECO, whole sign-off run
     - 01:54:09
     - 02:11:59 to 02:49:01
     - 37 min

Detailed routing at 14 threads took longer than in R14 while the other revision's global routing, repair or views ran beside it (base 1.0 ECO 28 minutes against about 21 of routing in R14), and the whole run still ended 56 minutes under R17's estimate of about 6 h 10 min. The machine's used memory peaked at 40,701 MB (``free -m``, sampled every 20 s) at 23:52, with the base's 1.0 ECO routing beside the refit's 1.0 ECO stage, and the largest single process, a detailed route, at 35.6 GB (GNU time's maximum resident size); there was no swap and no process was stopped.

Sign-off of the base ECO (R18)
------------------------------

The whole sign-off run took 36 minutes (01:35:52 to 02:11:59)::

   SIGNOFF OPEN kokopu_srs_overrun (not signed off): 27 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults, record

- ``lock`` is not applicable here because the sign-off command looks for the locked limits beside the checkout, and the release run's clean clone stood in a folder without them. ``signoff run ... --only lock`` on the same commit in our working copy, where they are, passed for both ECO configurations (1 of 1 each, ``build/signoff/r18_lock_*``). Every other check ran in the release run.
- Passed, among the 27: bench (ten runs, the overrun run included; quiet step 324 cycles, pass 321), coverage (99.26% lines, 98.27% branches), mutants (29 of 30, 16 of 20), equivalence with the patched netlist (16,138 of 16,138 registers), the RTL match, gate-level simulation, frozen (0 cells moved, 540 added, the 71 listed removed, 4 resized), placement, routing (0 violations, opens and shorts), DRC (258 rules), LVS, electrical (0 pins over at every corner and mode, worst slew 282.8 ps at SS, port buffers), slack, clocks (skew 56.4 ps, clock pin slew 34.0 ps, port skew 22.4 ps), IR drop 0.82% (5.75 mV) at 91.4 mW.
- Slack: setup +4.4 ps in func at SS (``u_step_in.queue[0][74]`` to ``u_step_in.queue[0][59]``, a 1.0 path whose wires the full reroute changed) and +13.3 ps in shift (``core_rst_n`` to ``u_step_in.source[17][29]``); hold +4.5 ps at FF (``u_sequencer.fetching`` to the scan input of the new register ``u_sequencer.events_previous[4]``).
- Open: nets_rerouted 69,011 against at most 2,028 (``signoff/pending``).
- ``--record`` wrote the configuration's 15 figures to ``runs/signoff.csv``.

The five worst paths by unit (``flow/worst_paths.py``, ``reports/worst_paths.rst``):

.. list-table::
   :header-rows: 1

   * - Check
     - Slack
     - From
     - To
     - Unit
   * - setup, func, SS
     - +4.4, +4.6, +4.9, +5.1, +5.2 ps
     - ``u_step_in.queue[0][74]``
     - ``u_step_in.queue[0][59]``, ``[30]``, ``[31]``, ``[29]``, ``[26]``
     - srs_step_in
   * - hold, func, FF
     - +4.5 ps
     - ``u_sequencer.fetching``
     - ``u_sequencer.events_previous[4]`` (new, scan input)
     - srs_sequencer
   * -
     - +4.7 ps
     - port ``step_in_data[44]``
     - ``u_step_in.gate[44]``
     - port to srs_step_in
   * -
     - +5.8 ps
     - ``u_sequencer.pattern[20]``
     - ``u_sequencer.event_overrun`` (new)
     - srs_sequencer
   * -
     - +7.0 ps
     - ``u_probe.node_selected[13]``
     - ``u_probe.device_selected[30]``
     - srs_probe
   * -
     - +7.3 ps
     - port ``step_in_data[21]``
     - ``u_step_in.gate[21]``
     - port to srs_step_in

The slack of the registers that the ECO touched, before (R14's database) and after, each with its own views' parasitics (``make eco-reports``, ``reports/eco_paths.txt``): the 24 registers whose input cones changed went from +345.2 to +366.4 ps of setup at SS and from +36.1 to +33.5 ps of hold at FF; the 131 registers on clock leaves that the ECO changed went from +203.3 to +167.7 ps of setup and from +13.7 to +14.7 ps of hold; the 41 new registers have +246.1 ps of setup at SS and +28.0 ps of hold at FF.

The project's own checks in the same make all passed: scan shift through the eight chains (chain 4 now 2,524 flops, chain 6 536), four-state in the patched RTL, the patched netlist and the final netlist, utilization 49.9% (17,395.0 um2 of cells on 34,850.1 um2), SLVT 4.3% of 129,967 cells (2 RVT), SRAM hold at FF at least 7.8 ps, the clock pair at -3.5 / +2.6 / +7.1 ps at SS / TT / FF, and the full reset and stop sweeps. The views read back, the Liberty model within 0.44 ps of the block's own timing of 2,474 port figures at each corner.

Sign-off of the refit ECO (R18N)
--------------------------------

The whole sign-off run took 37 minutes (02:11:59 to 02:49:01)::

   SIGNOFF OPEN kokopu_srs_north_overrun (not signed off): 27 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults, record

Its figures are R17bN's, since the databases are the same: setup +2.0 ps in func at SS (``g_lane[1].u_lane.u_fma.s3_sign_product`` to ``s4_magnitude[41]``, a lane 1 multiply-add path that the balance stage took from -14.1 ps by 40 SLVT swaps) and +87.0 ps in shift, hold +4.9 ps at FF (``u_vector_net.read_data[108]`` to the scan input of ``read_data[77]``), 0 pins over the slew limit (worst 315.6 ps at SS against 320), skew 49.8 ps, clock pin slew 43.1 ps, 0 router and DRC violations, LVS, equivalence, bench, coverage and mutants pass, frozen (0 cells moved, 553 added of which 17 scan data buffers, the 71 listed removed, 48 resized by the balance stage), IR drop 1.07% (7.52 mV) at 91.8 mW. Open: nets_rerouted 78,583 against at most 2,028. ``--record`` wrote the configuration's figures to ``runs/signoff.csv``, unchanged from R17bN's.

The five worst setup paths at SS are all from ``g_lane[1].u_lane.u_fma.s3_sign_product`` to ``s4_magnitude[41]``, ``[47]``, ``[36]``, ``[23]`` and ``[39]`` (+2.0, +2.4, +8.1, +8.7, +9.2 ps, srs_lane [1]); the five worst hold paths at FF are ``u_vector_net.read_data[108]`` to ``read_data[77]`` (+4.9 ps, srs_vector_net), ``g_lane[1].u_lane.target_bank[0]`` to ``g_bank[1].u_bank.read_word[12]`` (+5.8 ps, srs_lane [1]), ``g_lane[3].u_lane.u_fma.s2_product_sum[20]`` to ``u_probe.u_buffer.read_word[3]`` (+6.4 ps, srs_lane [3] to srs_probe), ``g_lane[3].u_lane.u_fma.result[31]`` to ``u_probe.queue[2][12]`` (+7.0 ps) and ``u_step_in.queue[0][70]`` to ``u_step_in.queue[0][33]`` (+7.3 ps, srs_step_in).

The slack of the touched registers, before (R14N) and after: the 24 registers whose input cones changed went from +247.1 to +454.4 ps of setup at SS and from +33.3 to +32.3 ps of hold at FF; the 138 registers on changed clock leaves from +54.2 to +43.9 ps of setup and from +22.0 to +17.8 ps of hold; the 41 new registers have +161.3 ps of setup at SS and +41.6 ps of hold at FF.

The project's own checks all passed: scan shift through the base's eight chains, four-state, utilization 55.6% against its 55.5%, SLVT 4.3% of 130,379 cells, SRAM hold at FF at least 9.6 ps, the clock pair at -0.0 / +2.5 / +1.3 ps, and the full sweeps. The views read back, the Liberty model within 0.48 ps of the block's own timing at each corner.

Both revisions
--------------

The comparison of the two ECO databases ran beside the refit's sign-off run and passed: the refit's frozen-only run against the base's ECO (ports, logic and pin order, 3 of 3), the pin comparison of all 824 ports (release 1.0's table, ``doc/pin_comparison.rst``, unchanged), and each broken copy failed as it must (the pin comparison's five findings, the base's ECO at the refit's utilization target with 49.9%, and the refit edited with insertion points of its own choosing, ``FAIL frozen`` with 67 logic changes).

The shift-mode setup at SS, traced
----------------------------------

The worst shift-mode setup path of both ECOs is the 1.0 reset path from ``core_rst_n`` (a 1.0 ns max delay) to ``u_step_in.source`` registers. In the refit it fell from +116.6 ps (R14N) to +87.0 ps (R17bN, R18N): the ECO gives the new registers' reset from the 1.0 net ``g_lane[0].u_lane.g_bank[0].u_bank.rst`` through two split buffers (``eco_split_24`` and ``eco_split_25``), whose wire doubled the load of its 1.0 inverter ``_105605_`` from 10.7 to 21.1 fF, which added 13.6 ps there and 16.6 ps at the next buffer by its slower slew. In the base the same path went from +17.0 ps (R14) to +13.3 ps (R18); the full reroute's new wires set most of the difference, so the figure moves from run to run (+33.9 ps in R17).

Open
----

- nets_rerouted stays open in ``signoff/pending`` for both ECOs (69,011 and 78,583 against 2,028): routing only the changed nets did not converge in two attempts of different method (records R15, R16 and R17).
- Margins are thin: the base's setup +4.4 ps at SS and hold +4.5 ps at FF, the refit's setup +2.0 ps at SS. Each full reroute gives the 1.0 paths new wires.
- After the release run, on its two ECO databases, nine of the broken-input checks (``make check-slvt-bad scan-shift-bad sram-hold-bad clock-pair-bad views-bad`` with each ECO's make variables) each failed as expected on both; the floorplan's utilization case and the RTL's four-state case of ``make backend-checks-bad`` have no ECO form and were not run on them (they ran on R14's databases).
