R23: release run of 2.0 with the repair stage
=============================================

R23 is the release run of release 2.0 with the port repairs and the repair stage after the ECO stage's full reroute (specification, section Release 2.0, Margins), started at the very beginning of a session so that both revisions can reach a verdict: ``make signoff THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record`` in a clean clone under ``/var/cache`` whose build folder began empty, beside a copy of the project's locked files. The machine was replaced again and R22's clone did not come back, so R23 starts from nothing.

Starts
------

- 18:18 UTC, commit eb3bc7c (R22's 0bddb37 with only documents and run records changed after it, none of them a stage input). ``release-1.0-inputs`` passed, and ``make ports-bench-bad`` passed: on the sources without the RTL repairs exactly the runs restart and host_timing failed::

     FAIL  bench        15 of 17 items passed, 18 s
     ports-bench-bad: failed as expected, in runs host_timing restart

  The base's repair stage, the first on a routed database, crashed at 21:10 at the resizer's first cell swap (setup repair of the one endpoint below 0 ps)::

     [INFO RSZ-0094] Found 1 endpoints with setup violations.
     Signal 11 received
      2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
      3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
      4# odb::dbInst::swapMaster(odb::dbMaster*)
      5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*)
      6# rsz::VTSwapSpeedMove::doMove(sta::Path const*, float)

  Three probes on the base's ECO database, outside make, in a folder of their own: with every net's guides cleared first, the same crash; with the parasitics source set to detailed routing, a crash in repair_design (``GlobalRouter::getPinGridPositions`` under ``makeBufferedNetGroute``); with the extraction made in the repair session itself, as the ECO stage does, the same crash as in the stage. Inside ``global_route -start_incremental`` and ``-end_incremental`` the same repair ran: one cell swapped to SLVT, setup from -6.64 to +7.24 ps (4 threads), no hold endpoint below 6 ps. The refit's repair session, on the scripts of eb3bc7c, had run without the crash (no setup repair there, 4 hold buffers), so the crash was seen only where a setup move swapped a cell. Commit 51e1a76 puts the repair stage's resizer inside an incremental global route, and, where the repair changes no net, passes the repair stage's own database on instead of the ECO stage's, so that a swap of the same footprint is not lost.
- 21:50 UTC, commit 51e1a76, the same command in the same clone after the first start's make was stopped (the refit's repair stage, on the old scripts, was in its second round). Every stage up to the ECO stage was kept by its key; both repair stages ran again on the new scripts.

Stage figures
-------------

Slack on the stages' own parasitics at SS for setup and FF for hold (the tree stage on placement parasitics, the route stage on global routes, the ECO, repair and balance stages on their own extraction).

.. list-table::
   :header-rows: 1

   * - Stage
     - Base
     - Refit
   * - Synthesis
     - 184 s
     - 183 s; the same netlist
   * - Placement with spares
     - 1,176 s
     - 1,053 s
   * - Tree (setup 15 ps, hold 15 ps)
     - 711 s; 6,160 hold buffers; setup +15.41 ps, hold +12.90 ps
     - 870 s; 1,307 hold buffers; setup +16.36 ps, hold +13.97 ps
   * - Route (setup 22 ps, hold 12 ps)
     - 3,354 s; -62.29 ps on global routes before its repair, +19.17 ps and hold +7.85 ps after; 81 hold buffers; detailed routing 19:25 to 19:52, 0 violations, peak 31.1 GB
     - 4,570 s with 17 min of waiting; -149.80 ps before, +12.30 ps and hold +2.85 ps after; 136 hold buffers; detailed routing 19:52 to 20:32, 0 violations, peak 31.8 GB
   * - ECO (setup 22 ps, hold 12 ps)
     - 4,272 s with 24 min of waiting; -2.29 ps of setup and -2.90 ps of hold before; 163 slew violations, 6 cells resized for setup (3 to SLVT), 125 hold endpoints and 122 hold buffers; the full reroute (20:32 to 21:00) ended with 0 violations, no round; after it setup -6.64 ps, hold +6.61 ps, the clock pair at +8.2 / +14.9 ps at SS / FF
     - 4,059 s; -13.90 ps and -0.10 ps before; 327 slew violations, 13 cells resized (8 to SLVT), 125 hold endpoints and 125 hold buffers; the full reroute (21:00 to 21:37) ended with 0 violations, no round; after it setup +6.58 ps, hold +2.16 ps, the clock pair at -13.1 / -0.2 ps
   * - Repair (setup 0 ps, hold 6 ps)
     - 284 s (the crashed first try took 285 s); one endpoint below 0 ps (u_vector_net.read_data[100]), one cell swapped to SLVT, setup +2.48 ps; no hold endpoint below 6 ps (+6.61 ps); no net changed, so no round
     - 824 s; no setup endpoint below 0 ps; 4 hold endpoints below 6 ps, 4 hold buffers (+6.28 ps before their wires); 8 nets routed in round 1, whose splice left 2 markers, and the 2 nets that they named routed clean in round 2
   * - Balance
     - 490 s; the clock pair to -9.1 / +9.6 ps at SS / FF by 7 cells of core_clk to SLVT; func setup +19.06 ps, hold +7.31 ps, shift setup +75.27 ps; no setup or hold swap needed; SLVT 4.2% of 132,506 cells
     - 397 s; the clock pair to -0.8 / +3.9 ps by 2 cells of cfg_clk to SLVT; setup from +6.58 ps (shift -8.10 ps) to func +33.32 ps and shift +105.39 ps by 32 cells to SLVT; hold +7.31 ps after 4 cells to RVT; SLVT 4.4% of 133,891 cells
   * - Final
     - 34 s
     - 39 s

The lock's periods (``build/.heavy.lock.log`` of the clone)::

   19:25:55 take kokopu_srs_v2 route          19:52:01 free
   19:52:03 take kokopu_srs_north_v2 route    20:32:30 free
   20:32:30 take kokopu_srs_v2 eco            21:00:43 free   (waited from 20:08:51)
   21:00:43 take kokopu_srs_north_v2 eco      21:37:27 free   (waited from 20:52:06)
   21:46:17 to 21:50:11  the first start's refit repair rounds (stopped)
   21:57:02 to 22:02:13  kokopu_srs_north_v2 repair rounds 1 and 2
   22:04:29 take kokopu_srs_v2 signoff
   22:41:24 take kokopu_srs_north_v2 signoff  23:25:46 free    (waited from 22:12:02)

Verdicts
--------

Both whole sign-off runs ended with ``SIGNOFF FAIL``, for different reasons (``build/*/logs/signoff.log`` of the clone; rows in ``runs/signoff.csv``).

**Refit (R23N): every check of the layout passed.** ``SIGNOFF FAIL kokopu_srs_north_v2 (not signed off): 27 passed; failed: slack, goals``. The only failures are the pending rows of R20N's missed margins, which no longer fail::

   fail pending/setup/func/SS: nothing fails under the pending row kokopu_srs_north_v2:slack:setup/func/SS: remove the row
   fail pending/setup_slack_ns: nothing fails under the pending row kokopu_srs_north_v2:goals:setup_slack_ns: remove the row
   fail pending/hold_slack_ns: nothing fails under the pending row kokopu_srs_north_v2:goals:hold_slack_ns: remove the row

Its figures: setup +33.3 ps at SS, hold +7.3 ps at FF (targets +10 and +5 ps), 133,891 cells, SLVT 4.4%, utilization 57.0% against 55.5% within 2.5 points, the clock pair -0.8 / +2.9 / +3.9 ps at SS / TT / FF, reset outputs within their bound at SS, TT and FF (worst fab_rst_n to pt_out_ctrl[18], 444.1 ps against 500 ps at SS), spare cells 100 groups complete (largest distance 19.2 um), scan shift, four-state and SRAM hold passed. The three rows are removed from ``signoff/pending`` after this run; the refit's sign-off has not been run again without them, so it has no ``SIGNOFF PASS`` yet.

**Base (R23): four groups failed.** ``SIGNOFF FAIL kokopu_srs_v2 (not signed off): 25 passed; failed: routing, lvs, parasitics, clocks``::

   fail opens: 3 of 131012 nets open: net2211 (_205259_/A3 on M1 ... does not reach place2211/Y), net13617 (...), _102324_ (...)
   fail SS: 3 of 130838 loaded nets have no or partial parasitics (unrouted or open?): net2211, _102324_, net13617
   fail slew/func/TT: 69.093 ps (at most 60), u_pass_through.stage2_data[1]$_DFF_P_/CLK; 3 of 16333 pins over
   fail slew/shift/TT: 69.093 ps (at most 60), u_pass_through.stage2_data[1]$_DFF_P_/CLK; 3 of 16333 pins over

- The three open nets are the nets of the repair stage's one swap, _205321_ (AND2x4, LVT to SLVT). An odb count outside make found them with wires in ``5_eco.odb`` and without in ``5_repair.odb``, ``5_balance.odb`` and ``6_final.odb``; no other net of either revision lacked wires (the refit's ``5_repair.odb``: 0). The incremental global route that commit 51e1a76 put around the resizer removes the detailed wires of the nets on a swapped cell, and since the swap kept the footprint the stage listed no net and routed none. Commit 0331703 lists every net that had wires before the repair and has none after, so the rounds route it. It has not been run.
- The clock slew at TT on three fab_clk leaf pins of the pass-through is new in this layout (R20's base passed the group). The flow does not time clock-pin transitions at TT; its cause has not been analysed. It stays in ``signoff/pending`` (two rows).
- Everything else passed: slack (45 items: setup +19.1 ps at SS, hold +7.3 ps at FF), drc, electrical, ir, bench (17 items), gatesim (24), mutants, equiv, frozen and the rest. Own checks: utilization 50.9% (target 50% within 2.5 points, against R21's 53.8%), SLVT 4.2% of 132,506 cells, the clock pair, reset outputs, spare cells, scan shift, four-state and SRAM hold passed.

The comparison of the two revisions passed: the refit's frozen-only logic check against the base (``PASS frozen``), the pin comparison (824 ports, the table equals ``doc/pin_comparison.rst``), the base failing the refit's utilization target (50.9%), and the refit with a spare flop renamed failing the logic check.

Not run
-------

- The base again from its repair stage with commit 0331703, and the refit's sign-off without the three rows; the session's six hours were nearly spent when the verdicts came.
- The metal-only trials (``make metal-trial-base``, ``make metal-trial-north``) and ``make v2-checks-bad`` on R23's final databases.
