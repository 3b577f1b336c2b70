R20: release run of 2.0
=======================

R20 is the release run of release 2.0: one ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` of commit 16df7bb from a clean clone with an empty build folder, under ``/var/cache``, beside a copy of the project's locked files, so that the sign-off command judged ``lock`` in the run itself (design review, case 33). It started at 15:12:07 UTC and ended at 18:35:31 UTC (3 h 23 min), when the base's sign-off run and own checks had finished.

The base passed: ``SIGNOFF PASS kokopu_srs_v2``. The refit did not reach sign-off: its ECO stage stopped on one violation left by its detailed route, so ``make signoff`` ended with an error and the comparison of the two revisions did not run. The refit was then carried on from R20's own route database in the working copy with the fix of commit a15dcd6 (R20N below). R20 is therefore not the clean two-revision run that release 2.0 needs, and that run is still to do.

Machine and run
---------------

Both revisions ran side by side at eight threads, 14 for detailed routing, each detailed route and each whole sign-off run under the lock in turn. Beside R20 ran the metal-only trial R19T (``runs/r19t_metal_trial.rst``, at four threads and a nice level of 10) until its sign-off run was ended by the OOM killer at 16:48, a one-thread timing probe of R19N's worst path (4 minutes), and from 18:17 the refit's continuation R20N in the working copy.

The lock's periods (``build/.heavy.lock.log`` of the clone)::

   16:06:38 take kokopu_srs_v2 route          16:37:02 free
   16:40:14 take kokopu_srs_north_v2 route    17:13:08 free
   17:13:08 take kokopu_srs_v2 eco            17:34:35 free   (waited from 16:48:13)
   17:34:35 take kokopu_srs_north_v2 eco      18:05:11 free   (waited from 17:27:25)
   18:05:11 take kokopu_srs_v2 signoff        18:35:31 free   (waited from 17:41:05)

No 1.1 stage ran: the only 1.0 stages were both revisions' synthesis and floorplan, the [frozen] starts (case 33). ``make release-1.0-inputs``, the run's first step, passed: every 1.0 stage input equalled release 1.0's.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Base (R20)
     - Refit (R20N)
   * - Synthesis
     - 149 s; 120,271 cells, 21,394 um2, from the patched sources
     - 149 s; the same netlist
   * - Floorplan
     - 19 s; release 1.0's outline, pins and macros
     - 17 s
   * - Placement with spares
     - 975 s; chains 2,506 or 2,507 x 6, 536 and 552; 100 groups, 1,200 spare cells (185 flops on core_clk, 15 on cfg_clk); the database equals R19's byte for byte
     - 1,034 s; the base's chain order and spare list
   * - Tree
     - 786 s; 6,086 hold buffers; setup +14.1 ps, hold +8.6 ps on placement parasitics
     - 621 s; 5,931 hold buffers; setup +13.0 ps, hold +11.3 ps
   * - Route (repair_design at 35% slew and 25% capacitance margin)
     - 3,025 s; -111.4 ps on global routes before its repair, +14.7 ps after (R19: +1.9 ps); detailed routing 28 min, 0 violations, peak 24.0 GB
     - 4,309 s; -152.8 ps on global routes before its repair, -0.5 ps after; detailed routing 29 min, 1 violation left (M3 spacing between ``net1206`` and VSS), peak 27.8 GB
   * - ECO
     - 3,559 s with 25 min of waiting; -22.4 ps on its extraction before; 172 slew violations, 9 setup endpoints and 58 hold endpoints found and repaired; every signal net routed again; -7.6 ps setup and +6.9 ps hold after
     - stopped after 3,114 s with 7 min of waiting: -69.1 ps before, 306 slew violations, 59 setup and 121 hold endpoints found and repaired, then its detailed route left the same marker at ``net1206``, and the stage's rule (any violation is fatal) wrote no database
   * - Balance
     - 245 s; the clock pair from -9.3 / +5.2 ps to -6.7 / +6.0 ps at SS / FF by 1 SLVT cell, setup -7.6 to +21.8 ps by 9 SLVT cells, no hold swap (hold +9.0 ps); shift setup +140.1 ps
     - not reached
   * - Final
     - 25 s
     - not reached

The ECO stage's setup repair now found its violations (9 endpoints in the base), where R19's found none, since the routed wires are extracted again ahead of it (commit 9e30db6). The base left the ECO at -7.6 ps against R19's -37.1 ps, and the balance stage needed 9 SLVT swaps for setup against R19's 41.

Base: sign-off
--------------

The whole sign-off run (``signoff run signoff/kokopu_srs_v2.toml -j 8 --record``, 30 minutes) ended::

   SIGNOFF PASS kokopu_srs_v2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

- lock passed, judged against the locked files beside the clone.
- Timing: setup +21.8 ps (func) and +140.1 ps (shift) at SS, hold +9.0 ps at FF in both modes; goals setup_slack_ns at least 0.010 and hold_slack_ns at least 0.005 pass. Clock skew 51.6 ps.
- frozen: ports, pins, pin order and outline equal to the base's 1.0 floorplan database.
- Bench, coverage, mutants, equivalence, the RTL match, gate-level simulation, LVS, DRC, routing (0 violations), grid, electrical and IR passed.
- Power 91.97 mW, as the power check reports it: internal 40.76, switching 8.90, leakage 2.31, clock 12.94 and macro 60.48 mW (the groups overlap: the macro figure holds the SRAMs' own internal and leakage power). IR drop 1.09% (7.61 mV).
- Cell area 17,527 um2, 132,399 placed cells, wire length 855,014 um.

The project's own checks in the same make all passed: SLVT 4.3% of 132,399 cells (5,682 SLVT, 0 RVT), utilization 50.9% with the spares (target 50%), scan shift through the eight chains (2,506 or 2,507 x 6 on core_clk, 536 on cfg_clk, 552 on fab_clk) with the spare flops off them, four-state in the RTL, the synthesized and the final netlist, SRAM hold at FF at least 12.2 ps (``u_probe.u_buffer.u_sram``), the clock pair at -6.7 / +1.7 / +6.0 ps at SS / TT / FF, the full sweeps (reset and run-stop), and the spare-cell check: 100 groups, 1,300 cells with ties (AOI22 100, BUF 100, INV 200, NAND2 200, NOR2 200, OAI22 100, SDFH 200, TIELO 100, XOR2 100), every input tied, every output free, the flops on ungated core_clk (185) and cfg_clk (15) leaves and off 21,321 chain nets, and every one of 16,138 registers within 30 um of a complete group (largest 19.4 um, ``g_lane[2].u_lane.g_bank[1].u_bank.host_wstrb_held[1]``, group ``spare_g075``). The views were written and read back; the Liberty model is within 0.47 ps of the block's own timing of 2,474 port figures at each corner. The global router's last usage: no overflow, 2.72% of the gcells outside the macros above 80%.

Five worst setup paths at SS (``build/kokopu_srs_v2/reports/worst_paths.rst``): ``g_lane[2].u_lane.u_fma.s4_magnitude[66]`` to ``s5_sticky`` (+21.8 ps) and to ``s5_significand[21]`` (+25.8 ps), both inside lane 2's multiply-add, and ``u_step_in.g_adder[1].u_adder.s1_b[24]`` to ``s2_sum[25]``, ``[24]`` and ``[21]`` (+40.7, +40.9, +42.3 ps, the step input's adder). R19's worst, the select net from ``u_sequencer.parity`` to the vector net's read multiplexers (+16.0 ps), is no longer among them. Five worst hold paths at FF: ``g_lane[1].u_lane.fma_a[1]`` to ``in_data[21]`` (+9.0 ps), ``g_lane[1].u_lane.operand_word[24]`` to ``gather_data[23]`` (+9.4 ps), ``u_step_in.queue[0][5]`` to ``u_step_in.g_adder[1].u_adder.s1_b[5]`` (+9.4 ps), ``g_lane[1].u_lane.operand_word[26]`` to ``gather_data[12]`` (+9.6 ps) and ``g_lane[1].u_lane.operand_word[27]`` to ``u_step_in.source[17][20]`` (+10.1 ps).

Against release 1.1 (R18) the base gained setup (+21.8 against +4.4 ps in func) and hold (+9.0 against +4.5 ps); shift-mode setup rose from +13.3 to +140.1 ps. Against R19 it gained +5.8 ps of setup and +2.6 ps of hold with 32 fewer swaps in the balance stage.

Floorplan: as in R19, both outlines, pins, macro placement and pass-through columns are release 1.0's; no floorplan change was made, since neither 1.1's worst paths nor R19's point at one (``runs/r19_respin.rst``).

``runs/layout_v2_spares_r20.png`` is the base's final database with the spare cells marked (``make spare-map``, gates and ties in cyan, flops in magenta), scaled to 1,200 pixels and 64 colours by ImageMagick's ``convert``.

R20T: metal-only trial on R20's base
------------------------------------

``make metal-trial-base THREADS=4 ROUTE_THREADS=4 SIGNOFF_JOBS=4`` on a copy of R20's base final database in the working copy (commit a15dcd6 of the flow; the base's build folder was copied from the clone):

- The edit took the same spare buffer and net as R19T: ``spare_g000_buf`` put between ``_008849_`` and its load ``_114940_/C`` (302.7 ps of setup slack at SS, 3.6 um of span), its input taken off the tie net ``spare_g000_lo``.
- Round 1 routed the three changed nets with 0 violations in the scratch session and in the spliced database. No pin lacked an access point. Edit, routing and the final stage took 6 minutes (19:04 to 19:10 UTC).
- The whole sign-off run (``signoff run signoff/kokopu_srs_v2_trial.toml -j 4``) ended ``SIGNOFF FAIL kokopu_srs_v2_trial (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults``. Every check passed but the record check, which found no row for the trial in ``runs/signoff.csv`` because the target ran without ``--record``; the target now passes ``--record``. The same run again with ``--record`` (``signoff run signoff/kokopu_srs_v2_trial.toml -j 8 --record`` on the same trial database, 20:20 to 20:50 UTC) ended ``SIGNOFF PASS kokopu_srs_v2_trial: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``, and its figures are R20T's rows in ``runs/signoff.csv``. frozen passed against R20's base final database (base_layers, logic, ports, pins and outline), and the goals passed: cells_added 0, cells_moved 0, cells_removed 0, cells_resized 0 and nets_rerouted 3 (at most 20).
- Against R20's base: setup +21.8 ps (func) and +140.1 ps (shift) at SS and hold +9.0 ps at FF, the base's figures to the last reported digit (0.02184 and 0.008998 ns in both), power 91.97 mW, wire length 855,019 um against 855,014 um. The clock pair on the trial's own extraction read -6.7 / +1.7 / +6.0 ps at SS / TT / FF, as the base.

On R20's base, as on R19's, a metal-only change through a spare buffer routed only its own nets and moved no margin. The spare buffer's pins were placed before routing and had access, where the cells that 1.1's ECO added after routing did not (design review, case 23), which is consistent with the lack of access having caused the earlier failures; one trial of one buffer does not prove it.

R20N: the refit carried on from R20's route database
----------------------------------------------------

R20's refit stopped in its ECO stage (above). Its build folder, with its floorplan, placement, tree and route databases, was copied from the clone into the working copy, whose stage keys up to the route equalled the clone's (the spare list and the base's placement are byte for byte R19's and R20's). The ECO stage of commit a15dcd6 (``flow/eco_rounds.sh``, design review, case 36) was then run by ``make v2-north THREADS=8 SIGNOFF_FLAGS=--record`` from 18:17 UTC, followed by the balance and final stages, the whole sign-off run, the views, own checks and the comparison with R20's base. R20N is a development run: its ECO onwards is not from the clean clone.

- ECO: 2,897 s. -69.1 ps on its extraction before; 306 slew violations, 59 setup and 121 hold endpoints found and repaired; every signal net routed again (detailed routing 28 min, peak 32.9 GB), which left the same marker at ``net1206``. The stage listed that net (``eco_drvs: detailed routing left 1 violations on 1 signal nets``), wrote its database and read -48.6 ps of setup and -6.8 ps of hold on its extraction, with the clock pair at +7.2 / +12.1 ps at SS / FF. Round 1 routed ``net1206`` alone (6 s of detailed routing in the scratch session) with 0 violations, and the router's checker found none in the spliced database.
- Balance: 368 s. The clock pair from +7.2 / +12.1 ps to -6.5 / +8.1 ps by 5 SLVT tree cells; hold from -6.8 to +4.2 ps by 5 RVT cells, the last path (an SRAM write data input of the device evaluator's table) with no cell left to swap; setup from -48.6 to -4.9 ps by 19 SLVT cells, with no cell left to swap; 1 slew driver to SLVT.
- Final: 28 s.

The whole sign-off run (``signoff run signoff/kokopu_srs_north_v2.toml -j 8 --record``, 30 minutes after 38 minutes of waiting for the lock behind R20T's sign-off run) ended::

   SIGNOFF FAIL kokopu_srs_north_v2 (not signed off): 26 passed; failed: slack, electrical, goals; not applicable: antenna, rebuilt, levels, faults, record

- slack: setup -4.9 ps at SS in func (2 of 33,223 endpoints miss, 5.6 ps in all), +97.4 ps in shift; hold +4.1 ps at FF.
- goals: setup_slack_ns -0.00493 against at least 0.010 and hold_slack_ns 0.004146 against at least 0.005.
- electrical failed only on its pending row: no pin is over the slew limit any more, so the row for R19N's 15 to 17 pins is removed from ``signoff/pending``. The 35% slew margin of the route and ECO stages cleared them.
- routing (0 violations), DRC, LVS, frozen, bench (quiet step 324, pass 321), coverage, mutants, equivalence, the RTL match, gate-level simulation, grid, power and IR passed.
- Power 92.77 mW: internal 40.94, switching 9.51, leakage 2.32, clock 13.13 and macro 60.48 mW. IR drop 1.37% (9.60 mV). Cell area 17,698 um2, 133,800 placed cells, wire length 1,044,823 um, clock skew 42.8 ps.

Five worst setup paths at SS: all from ``u_sequencer.parity`` to ``u_vector_net.read_data[119]``, ``[125]``, ``[116]``, ``[68]`` and ``[109]`` (-4.9, -0.7, +1.8, +5.3 and +7.5 ps), the select net of R19 and R19N. Five worst hold paths at FF: ``u_device_eval.u_table.macro_wdata[227]`` to the table's SRAM (+4.1 ps), ``g_lane[0].u_lane.u_fma.s1_c[23]`` to ``s1_b[24]`` (+7.9 ps), ``u_device_eval.u_fma.s1_a[28]`` to ``u_device_eval.fetch_g_on[23]`` (+7.9 ps), ``u_device_eval.u_table.host_rdata[18]`` to ``macro_wdata[117]`` (+8.0 ps) and ``g_lane[1].u_lane.u_fma.s1_b[13]`` to ``g_lane[1].u_lane.write_addr[0]`` (+8.3 ps). Against release 1.1 (R18N: +2.0 / +4.9 ps) setup fell by 6.9 ps and hold by 0.8 ps; against R19N (+9.9 / +7.5 ps) by 14.8 and 3.4 ps.

The select net limits the refit in all three builds. It fans out from one register in the sequencer, through a buffer tree of five levels, to the read multiplexers of the vector net, whose 128 read_data registers spread over 114 um of the refit's width (R19N's database: x from 104.7 to 218.3 um, y from 85.3 to 119.9 um, the parity register at 172.4, 105.8 um). It has the logic depth of a wide multiplexer after the select's decode, and long wires at each buffer level (input slews of 110 to 180 ps at SS on R19N). Each full reroute moves it by tens of picoseconds, and the balance stage can only swap cells that are already SLVT on it. A repair of setup and hold on the routed database after the full reroute, with only its changed nets routed again by the rounds that cleared ``net1206``, is the next attempt; it has not been written or run.

The project's own checks in the same make: SLVT 4.6% of 133,800 cells (6,168 SLVT, 5 RVT), utilization 57.1% with the spares (target 55.5% within 2.5 points), scan shift through the base's eight chains, four-state in the RTL, the synthesized and the final netlist, SRAM hold at FF at least 4.1 ps (``u_device_eval.u_table.u_sram``, passing the check's limit of 0), the clock pair at -6.5 / +2.5 / +8.1 ps at SS / TT / FF, the full sweeps, and the spare-cell check (100 groups, 1,300 cells, every one of 16,138 registers within 30 um of a complete group, largest 19.1 um). The views read back, the Liberty model within 0.57 ps of the block's own timing at each corner. The global router's last usage: no overflow, 7.46% of the gcells outside the macros above 80%. ``runs/layout_north_v2_spares_r20.png`` is its spare map.

Both revisions
--------------

``make v2-compared`` on R20's base and R20N passed (19:15 to 19:21 UTC): the refit's frozen-only run against the base (ports, logic and pin order, 3 of 3, spare cells included), the pin comparison of all 824 ports with release 1.0's table unchanged, and each broken copy failed as it must (the pin comparison's five findings, the base at the refit's utilization target with 50.9%, and the refit with one spare flop renamed, ``fail logic: 1 changes: spare_g000_flop9 (added)``).

Broken copies
-------------

``make backend-checks-bad check-spares-bad`` with the 2.0 base's settings, in the clone on R20's base: check-slvt-bad, check-utilization-bad, scan-shift-bad, sram-hold-bad, clock-pair-bad, the five views copies and both spare-cell copies failed as expected. four-state-bad passed its broken input: its target replaced the reset synchronizer by release 1.0's path only, so under the patched sources of 1.1 and 2.0 the check ran on the unbroken file. The target now replaces the synchronizer among the RTL files in use and stops if it finds none or ties no reset pin; run again with the 2.0 base's settings in the working copy and with release 1.0's, it failed as expected on both. Under release 1.1 the same fault was present, and no record claims a four-state broken copy on the patched sources. The same targets with the 2.0 refit's settings on R20N, in the working copy with the fixed four-state target: all 13 broken copies failed as expected (check-slvt-bad, check-utilization-bad, scan-shift-bad, four-state-bad, sram-hold-bad, clock-pair-bad, the five views copies and both spare-cell copies).

After R20N and R20T
-------------------

- The rounds' loop, which ``flow/eco_rounds.sh`` had repeated from ``flow/metal_trial.sh``, is now one function in ``flow/eco_rounds_loop.sh`` that both source. The change came after R20N's ECO stage and R20T's routing, which ran the two copies. The trial's edit and routing were run again with the shared loop on R20's base in a scratch folder (by ``flow/metal_trial.sh``, outside make): round 1 routed the three nets with 0 violations, and the final DEF and netlist equal R20T's byte for byte (the GDS differs in its header's time stamp). The first form of that rerun stopped in the final stage's picture, because the script was started without make's ``QT_QPA_PLATFORM=offscreen``; the final stage alone was then run again with it. The ECO stage's rounds with the shared loop have not run: its next run is the next build of 2.0.
- ``flow/eco_drvs.tcl`` was seen to fail once on a router report whose marker names no signal net (``eco_drvs: a marker ... names no signal net``), and to list ``net1206`` from R20N's route report.

Not run
-------

- A release run of 2.0 that builds and signs off both revisions from one clean clone: R20's refit stopped, and R20N is a development continuation.
- The metal-only trial of the refit: R20N misses its margins, so a trial on it would be repeated once the refit is fixed.
- The refit's third attempt at its margins: a repair of setup and hold after the ECO stage's full reroute, with only its changed nets routed again.
