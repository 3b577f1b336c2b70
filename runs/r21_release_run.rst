R21: release run of 2.0 with the port repairs
=============================================

R21 is the release run of release 2.0 with the four port repairs, the reset-output check and the hold margins of the specification's rule: ``make signoff THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record`` in a clean clone under ``/var/cache`` whose build folder began empty, beside a copy of the project's locked files. It did not reach sign-off in this session. When the session's work was landed (about 09:40 UTC), the base's whole sign-off run was still under way (every group that had ended passed, and its own utilization check failed at 53.8%), and the refit's ECO stage was waiting for the lock. So R21 has no sign-off verdict, and its runs were ended by the session's stop. Its databases up to the route stage and its logs remain in the clone's build folder.

What changed since R20
----------------------

- RTL (``eco/ports/ports.patch``, after 1.1's patch, in ``build/v2``). The table port refuses a request in the idle cycle in which RUN is already set, a decision ends the step when I is at or above ITER_CAP, ILL_COND and UPDATE_LIMIT are raised at the commit, and FRAMING is raised one cycle after the edge that takes the beat that ends a misframed packet (design review, cases 37 to 40).
- Bench (``eco/ports/bench.patch``). Two new runs, restart and host_timing (parts cap_write, flag_timing and framing_timing), which make twelve, the design check's limit. ``make ports-bench-bad`` builds the sources without the RTL repairs and requires exactly those two runs to fail.
- Own check ``flow/check_reset_outputs.tcl`` (design review, case 41).
- Hold margins (case 42): the ECO stage repairs hold to 21 ps. The route stage's hold repair keeps 12 ps (below).

First start
-----------

The run was first started at 03:50 UTC from commit c1ac515, with 21 ps of hold margin at the route stage too. Synthesis gave 120,439 cells (21,405 um2), placement and the tree passed as before (tree: base setup +15.4 ps and hold +12.9 ps, refit +16.4 and +14.0 ps on placement parasitics). The route stage's hold repair then found 10,251 endpoints below 21 ps in the base and 8,132 in the refit::

   margins: repair_timing -hold -hold_margin 21 -max_buffer_percent 10
   [INFO RSZ-0046] Found 10251 endpoints with hold violations.

It had printed no progress after 70 minutes in the base. A stack sample showed it inside ``grt::GlobalRouter::updateDirtyRoutes`` under ``rsz::RepairHold::makeHoldDelay``: every hold buffer routes its nets again globally. At that rate the run could not end inside the session, so it was stopped at 06:00 UTC, and the route stage's hold margin went back to 12 ps (commit e754add). The ECO stage, the last repair ahead of the full reroute, repairs on extracted wires, where a new buffer costs no global route, and keeps 21 ps. The clock tree stage reran, since the margins file is among its inputs, and every stage before it was kept by its key.

The bench patch of commit 2fac152 was put into the clone's ``build/v2`` during the first start, before any stage that reads it (the RTL files are byte for byte those of c1ac515).

The run proper
--------------

Restarted at 06:00:25 UTC from commit e754add in the same clone, with the synthesis, floorplan and placement databases of the first start, and with ``SIGNOFF_JOBS=14`` so that the sign-off runs, which hold the lock alone, end sooner (a start a minute earlier without it was stopped for that). ``make ports-bench-bad`` passed at the start: on the sources without the RTL repairs exactly restart and host_timing failed, and ``release-1.0-inputs`` passed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Base
     - Refit
   * - Synthesis (first start)
     - 217 s; 120,439 cells, 21,405 um2
     - 218 s; the same netlist
   * - Placement with spares (first start)
     - 1,410 s; chains 2,506 or 2,507 x 6, 536 and 552; 100 groups, 1,200 spare cells (185 flops on core_clk, 15 on cfg_clk)
     - 1,368 s; the base's chain order and spare list
   * - Tree (setup 15 ps, hold 15 ps)
     - 1,239 s; 6,160 hold buffers; setup +15.4 ps, hold +12.9 ps on placement parasitics, as in the first start
     - 1,129 s; 1,307 hold buffers; setup +16.4 ps, hold +14.0 ps
   * - Route (setup 22 ps, hold 12 ps)
     - 4,048 s; -62.3 ps on global routes before its repair, +19.2 ps and hold +7.9 ps after on global routes; 81 hold buffers; detailed routing 30 min (06:54 to 07:29), 0 violations, peak 31.1 GB
     - 6,884 s with 25 min of waiting; -149.8 ps before, +12.3 ps and hold +2.9 ps after; 136 hold buffers; detailed routing 45 min (07:29 to 08:14), 0 violations, peak 32.2 GB
   * - ECO (setup 22 ps, hold 21 ps)
     - 5,105 s with 22 min of waiting; -2.3 ps of setup and -2.9 ps of hold on its extraction before (R20: -22.4 ps); 163 slew violations, 6 cells resized for setup, 11,080 hold endpoints below 21 ps and 10,321 hold buffers (+4.2% of cell area); its full reroute went from 36,324 violations in the first iteration to 0 (08:14 to 08:50); +2.8 ps of setup and +17.2 ps of hold after, the clock pair at -11.0 / +4.6 ps at SS / FF; no round needed
     - -15.9 ps of setup before (R20N: -69.1 ps); 8,305 hold endpoints below 21 ps and 8,113 hold buffers (+3.3% of cell area); waiting for the lock at the stop
   * - Balance
     - 412 s; the clock pair to -5.7 / +6.2 ps by 2 SLVT cells, setup +2.8 to +28.5 ps by 13 SLVT cells, no hold swap (hold +17.2 ps), shift setup +69.7 ps; SLVT 3.9% of 142,700 cells
     - not reached
   * - Final
     - 45 s
     - not reached
   * - Sign-off run and own checks
     - whole sign-off run (-j 14, from 09:02) unfinished at the stop; the 19 groups that had ended by 09:34 passed (constrained, sdc, crossings and macros passed by 09:42 too): lock, size, design, bench (17 items), structure, coverage, grid, placement, equiv, frozen, mutants, gatesim, lvs, drc, parasitics, electrical, slack (45 items), corners, power. Own checks: utilization FAIL 53.8% (18,765.7 um2 of cells, band 47.5 to 52.5%); SLVT 3.9% of 142,700 cells, pass; reset outputs, run by hand on the final database and its SPEF, pass at SS (worst fab_rst_n to pt_out_ctrl[5] 399.7 ps against 500 ps) and FF (226.8 ps), and the copy with step_in_ready's output delay at 1,100 ps failed (355.0 ps against 11.0 ps); the other own checks had not run
     - not reached

The lock's periods (``build/.heavy.lock.log`` of the clone)::

   06:54:31 take kokopu_srs_v2 route          07:29:03 free
   07:29:03 take kokopu_srs_north_v2 route    08:14:30 free   (waited from 07:03:52)
   08:14:30 take kokopu_srs_v2 eco            08:50:19 free   (waited from 07:52:22)
   09:02:05 take kokopu_srs_v2 signoff        not freed at the stop
   (kokopu_srs_north_v2 eco waited from 08:43:39)

A script of the session's own held the refit's ECO lock waiter stopped (SIGSTOP) from 08:43:41, while the base's ECO route ran, so that the base's sign-off run took the lock first (09:02:05), and continued it at 09:02:09. Lock order changes no result.

Hold margin
-----------

The rule's 21 ps of hold margin costs far more than 12 ps did. At the route stage 12 ps left 81 (base) and 136 (refit) endpoints to repair, and 21 ps left 10,251 and 8,132 in the first start. At the ECO stage 21 ps inserted 10,321 and 8,113 hold buffers, against 58 and 121 endpoints at 12 ps in R20. The repair tables give +4.2% and +3.3% of cell area::

   final |       0 |   10321 |            0 |    +4.2% |  17.774 |   0.000 | u_sequencer.u_adder.s3_significand[2]$_SDFF_PP0_/SI
   final |       0 |    8113 |            0 |    +3.3% |  21.000 |   0.000 | u_device_eval.u_fma.result[22]$_DFF_P_/SI

Most of those endpoints are scan inputs (SI) of the next flop in a chain, short hops whose hold slack lies between 12 and 21 ps at FF. The base's final database has 142,700 cells against R20's 132,399, and its utilization check fails::

   utilization: standard cells 18765.7 um2
   utilization: FAIL 53.8%, target 50.0% within 2.5 points

The refit, with 8,113 buffers on R20N's 57.1%, would come near 59% against its band's 58.0% (an estimate from the repair's area figure, since its final database was not written). The margin bought hold: the base left its full reroute at +17.2 ps and needed no hold swap, where R20's base left it at +6.9 ps.

The measured shifts of the full reroute at the worst hold endpoint were 5.1 ps (R20), 9.7 ps (R19), 14.0 ps (R19N) and 18.8 ps (R20N) after a repair to 12 ps, and the balance stage's swaps then brought every revision to between +4.1 and +9.0 ps. A figure derived from them would be at least as large as the rule's. The margin is therefore not a figure to restate but a method to change: the next run repairs the few endpoints that the full reroute leaves below the target on the routed wires, with only their nets routed again, instead of lifting ten thousand scan hops ahead of the reroute.

What was not run
----------------

- Nothing of the refit after its ECO repair ran, nor the comparison of the two revisions. The reset-output check ran on the base's placed database with placement estimates in place of the SPEF (28 paths, worst fab_rst_n to ``pt_out_ctrl[5]`` at 424.8 ps against 500 ps at SS) and, without preset and clear arcs, failed as it must (no timed path at any of the 28). On the base's final database it passed at SS and FF, and its second broken copy (step_in_ready's output delay raised) failed, both run by hand with the same commands as the make targets; the make's own run of it had not come before the stop.
- The bench, coverage and mutants of the repaired sources ran outside the release run (the testbench note, section Release 2.0), and ``make ports-bench-bad`` ran inside it.
