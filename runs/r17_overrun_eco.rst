R17: whole sign-off runs of both ECOs with the full reroute
===========================================================

R17 continues the overrun ECO of R15 and R16 (``runs/r15_overrun_eco.rst``, ``runs/r16_overrun_eco.rst``) on R14's final databases. It is a development run, one revision at a time with ``make ... signoff-design`` in the working copy's build folders, not the release run. R17 names the base's ECO, R17N the refit's first and R17bN the refit's second, below.

Fixes from R16b
---------------

R16b's base passed its timing and port checks, and 9 pins of new cells were over the slew limit at SS (worst 324.3 ps against 320). All 9 sat on one net: the buffer that the edit gives the new loads of an old net (``eco_split_3``, 57 loads) had started at the pins of its input net alone, because the edit's first locations leave out nets of more than 24 pins, and it stood at one end of its loads, 65 um from the farthest. The repair before routing, on estimated wires, had seen no violation there. Each split buffer now goes to the mean of its loads (commit 8ef07cb). In the base's edit of R17 that took the worst setup slack on estimated wires from -1.1 ps to +9.7 ps, before any repair.

R17: base
---------

``make DESIGN=kokopu_srs_overrun ... THREADS=8 ROUTE_THREADS=8 signoff-design`` from commit 8ef07cb, in the build folder that R16 had used (the 1.0 databases of R14 unchanged):

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - ECO (edit and full reroute)
     - 2,636 s
     - 41 registers and 466 cells added, 71 removed, 25 old nets give their new loads a buffer, 8 hold buffers; 942 changed nets, then the wires of all 128,579 signal nets removed; 36,187 violations after the first iteration of detailed routing, 0 at the end, peak 30.8 GB (in the router's stubborn-tiles passes)
   * - Balance
     - 226 s
     - clock pair -4.5 ps at SS and +8.9 ps at FF (no swap); hold -7.79 ps to +0.93 ps by 2 cells to RVT; setup +10.92 ps
   * - Final, views, clock reports, ECO reports
     - about 15 minutes
     - GDS; views written and read back, the Liberty model within 0.44 ps (FF), 0.43 ps (SS) of the block's own timing of 2,474 port figures

The whole sign-off run (``signoff run signoff/kokopu_srs_overrun.toml -j 8``, 36 minutes) ended::

   SIGNOFF FAIL kokopu_srs_overrun (not signed off): 28 passed; failed: record; open: goals; not applicable: antenna, rebuilt, levels, faults

- Passed, among the 28: bench (quiet step 324 cycles, pass 321), coverage (99.26% lines, 98.27% branches), mutants (96.7% and 80%), equivalence with the patched netlist, the RTL match, gate-level simulation, frozen (0 cells moved, 540 added, the 71 listed removed, 2 resized), placement, routing (0 violations, opens and shorts), DRC (0 in the deck's default draw of 90 of 450 windows), LVS, electrical (0 pins over at every corner and mode; worst slew 283.8 ps at SS; port buffers pass), slack, clocks (skew 59.4 ps, clock pin slew 34.1 ps), IR drop 0.82% (5.76 mV) at 91.4 mW.
- Slack: setup +10.9 ps in func and +33.9 ps in shift at SS (``u_step_in.queue[0][74]`` to ``u_step_in.queue[0][30]``, a 1.0 path whose wires the full reroute changed), hold +0.9 ps at FF.
- Open: nets_rerouted 69,135 against at most 2,028 (``signoff/pending``).
- Failed: record. ``runs/signoff.csv`` had no row for the ECO configurations; the check wants a run with ``--record`` first. That run is below.

The project's own checks in the same make all passed: SLVT 4.3% of 129,967 cells, utilization 49.9% (target 50%), scan shift through the eight chains (chain 4 now 2,524 flops, chain 6 536 on cfg_clk), four-state in the RTL and the ECO netlist, SRAM hold at FF, the clock pair at -4.5 / +3.3 / +8.9 ps at SS / TT / FF, and the full sweeps.

The ECO reports (``make eco-reports``): the registers whose inputs changed (24) had a worst setup slack of 345.2 ps at SS before and 374.1 ps after, and the 131 registers on clock leaves that gained a new register 203.3 ps before and 166.1 ps after; their worst hold at FF moved from 13.7 ps to 13.4 ps. ``runs/layout_overrun_eco_r17.png`` is the base's ECO database with the new cells in red (``flow/image_eco.tcl``), and ``runs/layout_overrun_eco_r17_close.png`` the area that holds them.

R17N: refit
-----------

The same make for the refit, started when the base's ECO stage had ended (the two full reroutes do not fit in memory side by side). Its ECO stage routed clean, and its whole sign-off run (with ``--record``) ended::

   SIGNOFF FAIL kokopu_srs_north_overrun (not signed off): 27 passed; failed: electrical; open: goals; not applicable: antenna, rebuilt, levels, faults, record

Setup +10.7 ps and hold +1.5 ps passed. Electrical failed at every corner: 12 pins over the slew limit at SS and 8 at FF (worst 358.2 ps at FF against 320). They were of two kinds, both from the scan list, which names registers and not places and was chosen on the base's placement:

- Three new registers of the sequencer (``step_cycles[11]``, ``[13]`` and ``[15]``) were inserted after ``u_vector_net.data_in[3][7]`` and took that register's scan enable leaf, which in the refit stands about 20 um away. The leaf's longer wire put its 1.0 pins over too (``gather_data``, ``data_in`` of lane 3 and the vector net).
- ``u_step_in.packet_end`` follows ``u_sequencer.timer[2]``, which in the refit is 120 um away, and that register's output drove the long wire itself: its QN and its other loads were over at SS.

So a new register now takes the scan enable leaf of the nearest 1.0 scan register whose enable comes from the same port with the same polarity, and a new register more than 20 um from the 1.0 cell that drives its scan data gets a buffer beside that cell, whose new net the repair may buffer (commit 6b3dc83). The chains' order and the logic are those of the list as before. In the refit's new edit the stage buffered 17 scan data links; in the base's, none (every new register is within 20 um of its data driver there), so the base's R17 database stands.

R17bN: refit, second edit
-------------------------

``make DESIGN=kokopu_srs_north_overrun ... THREADS=7 ROUTE_THREADS=6 SIGNOFF_JOBS=7 SIGNOFF_FLAGS=--record signoff-design`` from commit 6b3dc83. The base's ECO was started beside it from the same commit and stopped in its first iterations: two full reroutes side by side had 4 GB of memory left at their first iterations, and the router's stubborn-tiles passes, which reached 30.8 GB in R17's base, would not have fitted. The base's edit of that commit equals R17's but for the enable leaves (no scan data buffer, since every new register of the base lies within 20 um of its data driver), so R17's base database stands, and its whole sign-off run was repeated with ``--record`` (2,023 s) on the same database while the refit routed: ``SIGNOFF OPEN kokopu_srs_overrun (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record``, with the figures above.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - ECO (edit and full reroute, six threads)
     - 3,868 s
     - 41 registers and 466 cells added, 71 removed, 25 split buffers, 17 scan data links buffered (the farthest driver 120.3 um away), 961 nets to route, then all signal nets; 0 violations at the end
   * - Balance
     - 219 s
     - clock pair -0.0 ps at SS, +1.3 ps at FF; hold -1.55 ps to +0.35 ps by 6 cells to RVT; setup -14.11 ps to +2.02 ps by 40 cells to SLVT; 2 slew drivers to SLVT; 48 swaps
   * - Final, views, clock reports, ECO reports
     - about 15 minutes
     - views written and read back, the Liberty model within 0.48 ps of 2,474 port figures at each corner

The whole sign-off run with ``--record`` ended::

   SIGNOFF OPEN kokopu_srs_north_overrun (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record

- Setup +2.0 ps in func at SS (``g_lane[1].u_lane.u_fma.s3_sign_product`` to ``s4_magnitude[41]``, a 1.0 path inside a lane that the reroute moved and the balance stage's SLVT swaps brought back above zero), +87.0 ps in shift; hold +4.9 ps at FF (``u_vector_net.read_data[108]`` to ``read_data[77]``, a scan path).
- Electrical: 0 pins over at every corner and mode, worst slew 315.6 ps at SS; port buffers pass.
- Frozen: 0 cells moved, 553 added, the 71 listed removed, 48 resized; equivalence with the patched netlist (16,138 of 16,138 registers), the RTL match, gate-level simulation, bench, coverage, mutants, routing (0 violations, opens, shorts), DRC (0), LVS, clocks (skew 49.8 ps, clock pin slew 43.1 ps), IR drop 1.07% (7.52 mV) at 91.8 mW, die 40,904 um2: pass.
- Open: nets_rerouted 78,583 against at most 2,028.

The project's own checks in the same make all passed: SLVT 4.3% of 130,379 cells, utilization 55.6% (target 55.5%), scan shift through the base's eight chains, four-state, SRAM hold at FF, the clock pair at -0.0 / +2.5 / +1.3 ps at SS / TT / FF, and the full sweeps. ECO reports: the 24 changed registers' worst setup at SS went from 247.1 ps to 454.4 ps, and the 138 registers on changed clock leaves from 54.2 ps to 43.9 ps; their worst hold at FF from 22.0 ps to 17.8 ps. ``runs/layout_north_overrun_eco_r17b.png`` and ``..._close.png`` show the new cells.

Both revisions
--------------

``make overrun-compared`` on the two ECO databases (R17 and R17bN) took 463 s and passed:

- the refit's frozen-only run against the base's ECO database: ``PASS frozen 3 of 3 items passed`` (ports, logic, pin order);
- the pin comparison of the two ECO databases: 824 ports, every rule holds, and the table equals ``doc/pin_comparison.rst``;
- the broken copies failed as they must: the pin comparison's copy with five findings, the base ECO at the refit's utilization target (49.9% against 55.5%), and the refit edited with insertion points of its own choosing (``FAIL frozen``, 67 logic changes).

Routing only the changed nets: a fifth attempt
----------------------------------------------

The tool notes' remedy for an ECO route that stops with DRT-1231 (a pin without access point) on an untouched net is to remove that net's wires too and route again. R12 had set it aside, taking the named net for the scan enable's whole tree; on this design the nets it names are leaves of about 30 pins. The trial (a script outside the flow, on the base's edited database of R17 at eight threads) routed the changed nets in the edited database itself: a global route of all nets, the guides of every net that kept its wires cleared, then ``detailed_route``, with every net whose pin DRT-1231 named losing its wires before the next try.

.. list-table::
   :header-rows: 1

   * - Try
     - Nets freed
     - Where it stopped
   * - 1
     - none (1,113 nets without wires)
     - DRT-1231 at ``u_regs.status_sticky[3]/SE`` at 70% of the first iteration (2,074 violations), as in R16
   * - 2
     - that pin's net (``net1696``, 31 pins)
     - DRT-1231 at ``u_sequencer.changed[10]/SE`` at 90% of the first iteration
   * - 3
     - and ``net1885`` (28 pins)
     - first iteration 3,719 violations, second 502; DRT-1231 at ``u_probe.frame_beats[4]/D`` and ``g_lane[2].u_lane.w_rows[3][19]/SE`` in the third
   * - 4
     - and the net of ``frame_beats[4]/D`` (2 pins)
     - 3,758, then 553; DRT-1231 at ``u_probe.node_data_addr[1]/SI`` in the third
   * - 5
     - none, with every fill and decap cell taken out before routing and put back after it, as the 1.0 route stage had routed before its fill
     - DRT-1231 at ``u_regs.status_sticky[3]/SE`` at 70% of the first iteration, as in try 1

The router raises DRT-1231 when a worker takes up a pin (its net's wires touch it inside the worker) and none of the pin's access points lies inside the worker's box. In a full route each net's wires end on its access points; here the 1.0 wires were drawn by R14's router, and the workers that rip them up meet pins whose access points lie across a worker's edge. Each try found a different pin, two of them in later iterations, whose offsets move the workers' edges, so removing the named nets one try at a time did not converge in five tries (about 10 to 15 minutes each, 19 to 21 GB), and the fill was not the cause. The trial was stopped so that both ECOs' full reroutes could run. Removing the wires of every net with a pin within a worker's reach of a changed net before the first try was not tried; it would route several thousand nets again, above the nets_rerouted goal of 2,028.
