R13: the release run of both revisions
======================================

R13 is one ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean checkout of commit ca04109, with an empty build folder, started at 09:43 and ended at 15:21 (20,279 s, 5 hours 38 minutes), exit status 2 on the refit's verdict. It built both revisions side by side, each in its own build folder and make, with no step done by hand: synthesis, floorplan, placement, the tree, route, ECO, balance and final stages, the views, the clock reports and the congestion map, then for each revision the whole ``signoff run -j 8 --record``, its five worst paths and the project's own checks, and at the end the pin comparison, its broken copy and the refit's utilization target on the base. R13 names the base's part of the run and R13N the refit's.

What changed since R12
----------------------

R12N's sign-off run failed two classes, and commit ca04109 fixes each at its cause. It also routes with more threads.

- frozen/logic. R12N stitched its scan chains by its own placement, so 14,936 scan inputs differed from the base's final netlist, which [frozen] logic does not allow. The stitch now takes the chains of another database when ``SCAN_ORDER_DB`` names one, and the refit's make names the base's placed database. The chains are traced from each ``scan_in`` port through the repair buffers to the ``scan_out`` port, and the stitch fails on a flop that is missing on either side. On R12's databases the refit's floorplan stitched this way gave the same eight chains as the base's final database (2,502 or 2,503 flops times six, 517 and 552). The refit's placement therefore starts once the base's has ended.
- clocks/slew. R12N's one clock pin over 60 ps, ``u_element.kind_pipe[4]$_DFF_P_/CLK`` (77.1 ps at TT), hung on a level-six branch net of the tree (``clknet_6_16__leaf_core_clk_regs``), driven by a BUFx12 at x = 77.9 um together with five leaf buffers spread from x = 2.9 to 80.0 um, while the flop sat at x = 8.6 um. The tree builder had left it there. The tree stage now moves every register on a net that also drives tree buffers to the leaf net below that branch whose driver is nearest, so that it keeps its gating. On R12N's tree database that moved this flop to a leaf 4.0 um away. On the base's it moved none.
- Detailed routing takes 12 threads (``ROUTE_THREADS``, pinned) under the lock, and the sign-off runs 8 jobs. The other stages keep ``THREADS = 8``. The base's route stage repeated R12's results exactly (37,308 and 8,178 violations after the first two iterations, 0 at the end) in 3,298 s against 3,682 s.

Stages
------

The base's stages repeated R12's figures to the hundredth of a picosecond, from placement to the balance stage, since they ran the same scripts on the same netlist and the base moved no register in the tree stage.

.. list-table:: R13, base revision
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - Synthesis
     - 175 s
     - 119,693 cells, 21,341.6 um2; the refit's synthesis gave the same netlist (equal checksums)
   * - Floorplan
     - 19 s
     - base outline, 16,085 flops to scan flops
   * - Placement
     - 1,284 s
     - eight chains (2,502 or 2,503 x 6, 517, 552)
   * - Tree
     - 1,771 s
     - no register on a branch net; setup +2.18 ps, hold +9.16 ps (estimated wires)
   * - Route
     - 3,298 s
     - no overflow, setup -1.02 ps and hold +5.40 ps on global routes; 0 violations at the end of detailed routing; peak 34.1 GB
   * - ECO
     - 2,490 s
     - setup -28.36 ps and hold -1.03 ps before; 58 slew buffers, 8 cells resized, 32 hold buffers, every signal net routed again: setup -3.28 ps, hold +0.32 ps; peak 34.5 GB
   * - Balance
     - 310 s
     - 8 core_clk tree cells to SLVT (pair -7.3 / +7.3 ps at SS / FF), 20 cells of two paths to SLVT (setup +27.02 ps), 1 slew driver
   * - Final
     - 27 s
     - GDS

.. list-table:: R13N, refit
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - Synthesis, floorplan
     - 170 s, 22 s
     - the base's netlist; refit outline, 31,346 um2 free of macros and halos
   * - Placement
     - 1,192 s
     - started when the base's had ended; chains taken from the base's placed database, same lengths
   * - Tree
     - 807 s
     - ``u_element.kind_pipe[4]`` moved from branch ``clknet_6_16__leaf_core_clk_regs`` to a leaf 4.0 um away; setup +0.62 ps, hold +12.82 ps (estimated wires)
   * - Route
     - 3,791 s
     - no overflow (5.7% of gcells outside the macros above 80%), setup -7.75 ps and hold +5.45 ps on global routes; 42,819 violations after the first iteration (37,308 in the base, 27,838 in R12N), 0 at the end; peak 25.0 GB
   * - ECO
     - 2,777 s
     - setup -63.35 ps and hold -8.81 ps before, pair +37.8 / +30.5 ps at SS / FF, two BUFx8 pads on cfg_clk (estimated -7.2 / +3.9 ps); 152 slew buffers, 15 cells resized, 35 hold buffers, every signal net routed again: setup -4.27 ps, hold -5.99 ps, pair -31.1 / -5.1 ps; peak 27.8 GB
   * - Balance
     - 269 s
     - 7 cfg_clk tree cells to SLVT (pair +5.0 / +4.9 ps), 64 cells of 16 paths to SLVT (setup +3.93 ps), hold -5.99 ps unchanged
   * - Final
     - 35 s
     - GDS

Detailed routing at 12 threads took 7.3 minutes for the base's first iteration against 10.0 at eight threads (1.4 times faster for 1.5 times the threads). The four detailed routes and the two sign-off runs took the lock in turn: base route (10:40 to 11:33), refit route (11:33 to 12:36), base ECO (12:36 to 13:18), refit ECO (13:18 to 14:03), then the sign-off runs.

Sign-off of the base (R13)
--------------------------

The base's whole sign-off run took 33 minutes (14:03 to 14:36) once the refit's ECO stage had left the lock::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 36 s
   PASS  structure    7 of 7 items passed, 46 s
   PASS  design       14 of 14 items passed, 64 s
   PASS  bench        14 of 14 items passed, 64 s
   PASS  equiv        6 of 6 items passed, 103 s
   PASS  coverage     3 of 3 items passed, 119 s
   PASS  crossings    4 of 4 items passed, 146 s
   PASS  lvs          7 of 7 items passed, 371 s
   PASS  grid         7 of 7 items passed, 686 s
   PASS  placement    4 of 4 items passed, 751 s
   PASS  gatesim      18 of 18 items passed, 768 s
   PASS  power        5 of 5 items passed, 804 s
   PASS  electrical   13 of 13 items passed, 924 s
   PASS  parasitics   3 of 3 items passed, 926 s
   PASS  slack        45 of 45 items passed, 928 s
   PASS  corners      11 of 11 items passed, 928 s
   PASS  mutants      2 of 2 items passed, 954 s
   PASS  drc          3 of 3 items passed, 1030 s
   PASS  rtl          7 of 7 items passed, 1295 s
   PASS  constrained  19 of 19 items passed, 1470 s
   PASS  exceptions   3 of 3 items passed, 1470 s
   PASS  clocks       22 of 22 items passed, 1470 s
   PASS  sdc          24 of 24 items passed, 1470 s
   PASS  macros       19 of 19 items passed, 1474 s
   PASS  ir           2 of 2 items passed, 1539 s
   PASS  routing      6 of 6 items passed, 1984 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kokopu_srs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure of the run equals R12b's (the bench's simulation time aside), since the databases are the same: setup +27.0 ps at SS in func and +17.0 ps in shift, hold +4.7 ps at FF, clock skew 55.9 ps, worst clock pin slew 39.9 ps, 0 router and 0 DRC violations, IR drop 0.81% (5.65 mV) at 91.4 mW, die 44,433 um2, 119,677 cells at synthesis and 129,498 placed. The 15 record figures are in ``runs/signoff.csv``. The rtl check proves 16,372 of 16,384 registers and notes, as in R12b, that 12 compare points of the probe buffer rest on 20,000 random cycles.

The base's own checks in the same make all passed: scan shift through the eight chains, four-state in the RTL and the netlist, utilization 49.8% (target 50%), SLVT 4.2% of 129,498 cells, SRAM hold at FF at least 8.4 ps, the clock pair at -7.3 / +1.4 / +7.3 ps at SS / TT / FF, and the full reset and stop sweeps. The views read back, the Liberty model within 0.44 ps of the block's own timing of 2,474 port figures at each corner. ``make backend-checks-bad`` is not part of ``make signoff`` and was not run on R13; on R12b's final database, which R13 rebuilt unchanged, every broken input failed.

Five worst setup paths of the base, func mode, SS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start point
     - End point
     - Group
     - Unit
   * - +27.0
     - ``u_step_in.queue[0][74]$_DFFE_PP_``
     - ``u_step_in.queue[0][30]$_DFFE_PP_``
     - core_clk
     - srs_step_in
   * - +27.3
     - ``u_step_in.queue[0][74]$_DFFE_PP_``
     - ``u_step_in.queue[0][31]$_DFFE_PP_``
     - core_clk
     - srs_step_in
   * - +27.4
     - ``g_lane[0].u_lane.u_fma.s3_sign_c$_DFF_P_``
     - ``g_lane[0].u_lane.u_fma.s4_magnitude[30]$_DFF_P_``
     - core_clk
     - srs_lane [0]
   * - +27.7
     - ``u_step_in.queue[0][74]$_DFFE_PP_``
     - ``u_step_in.queue[0][26]$_DFFE_PP_``
     - core_clk
     - srs_step_in
   * - +27.9
     - ``u_step_in.queue[0][74]$_DFFE_PP_``
     - ``u_step_in.queue[0][24]$_DFFE_PP_``
     - core_clk
     - srs_step_in

Five worst hold paths of the base, func mode, FF
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start point
     - End point
     - Group
     - Unit
   * - +4.7
     - ``step_in_data[26]``
     - ``u_step_in.gate[26]$_DFFE_PP_``
     - core_clk
     - port to srs_step_in
   * - +6.3
     - ``step_in_data[40]``
     - ``u_step_in.gate[40]$_DFFE_PP_``
     - core_clk
     - port to srs_step_in
   * - +6.4
     - ``step_in_data[5]``
     - ``u_step_in.gate[5]$_DFFE_PP_``
     - core_clk
     - port to srs_step_in
   * - +8.1
     - ``u_vector_net.vector[30][3]$_DFFE_PP_``
     - ``u_vector_net.vector[21][10]$_DFFE_PP_``
     - core_clk
     - srs_vector_net
   * - +8.4
     - ``g_lane[0].u_lane.g_bank[1].u_bank.macro_addr[1]$_DFFE_PP_``
     - ``g_lane[0].u_lane.g_bank[1].u_bank.u_sram``
     - core_clk
     - srs_lane [0]


Sign-off of the refit (R13N)
----------------------------

The refit's whole sign-off run took 36 minutes (14:39 to 15:14)::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 66 s
   PASS  structure    7 of 7 items passed, 91 s
   PASS  bench        14 of 14 items passed, 99 s
   PASS  design       14 of 14 items passed, 113 s
   PASS  grid         7 of 7 items passed, 129 s
   PASS  equiv        6 of 6 items passed, 175 s
   PASS  coverage     3 of 3 items passed, 179 s
   PASS  frozen       3 of 3 items passed, 364 s
   PASS  mutants      2 of 2 items passed, 536 s
   PASS  parasitics   3 of 3 items passed, 689 s
   PASS  electrical   13 of 13 items passed, 689 s
   FAIL  slack        43 of 45 items passed, 693 s
           fail hold/func/FF: -0.005988 ns (at least 0), g_lane[2].u_lane.u_fma.s3_operand_x[36]$_SDFF_PP0_/QN to g_lane[3].u_lane.result_pipe[12]$_SDFF_PP0_/SI; 3 of 33139 endpoints miss, by 0.009877 ns in all
           fail hold/shift/FF: -0.005988 ns (at least 0), g_lane[2].u_lane.u_fma.s3_operand_x[36]$_SDFF_PP0_/QN to g_lane[3].u_lane.result_pipe[12]$_SDFF_PP0_/SI; 3 of 33139 endpoints miss, by 0.009877 ns in all
   PASS  corners      11 of 11 items passed, 694 s
   PASS  lvs          7 of 7 items passed, 746 s
   PASS  placement    4 of 4 items passed, 873 s
   PASS  gatesim      18 of 18 items passed, 878 s
   PASS  crossings    4 of 4 items passed, 939 s
   PASS  power        5 of 5 items passed, 1059 s
   PASS  drc          3 of 3 items passed, 1119 s
   PASS  rtl          7 of 7 items passed, 1461 s
   PASS  ir           2 of 2 items passed, 1642 s
   PASS  macros       19 of 19 items passed, 1648 s
   PASS  constrained  19 of 19 items passed, 1670 s
   PASS  exceptions   3 of 3 items passed, 1671 s
   PASS  clocks       22 of 22 items passed, 1671 s
   PASS  sdc          24 of 24 items passed, 1671 s
   PASS  routing      6 of 6 items passed, 2113 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL kokopu_srs_north (not signed off): 28 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults, record

Both classes that failed R12N pass: frozen (ports, logic and pin order against the base's final database of this run) and clocks (worst clock pin slew 39.4 ps against 60 ps, ``u_element.kind_pipe[4]`` now on a leaf). The run fails on hold alone. Setup is +3.9 ps at SS in func and +116.6 ps in shift, hold -6.0 ps at FF, clock skew 55.0 ps, 0 router and 0 DRC violations, IR drop 1.06% (7.42 mV) at 91.8 mW, die 40,904 um2 (both goals met), 129,897 cells placed and 1,016,241 um of wire (850,142 in the base).

.. list-table:: Refit, R12N and R13N (sign-off)
   :header-rows: 1

   * - Figure
     - R12N
     - R13N
   * - frozen/logic
     - fail, 14,936 changes (scan inputs)
     - pass
   * - Worst clock pin slew at TT
     - 77.1 ps (``u_element.kind_pipe[4]``), fail
     - 39.4 ps, pass
   * - Setup at SS, func / shift
     - +4.9 / +129.0 ps
     - +3.9 / +116.6 ps
   * - Hold at FF
     - +5.8 ps
     - -6.0 ps, 3 endpoints, fail
   * - Router violations after the route stage's first iteration
     - 27,838
     - 42,819
   * - Wire length
     - not in that record
     - 1,016,241 um

The hold miss
~~~~~~~~~~~~~

The three endpoints are scan inputs of lane 3, and each is fed straight from a flop of lane 2's multiply-add, with no buffer::

   g_lane[2].u_lane.u_fma.s3_operand_x[36]/QN  (260.9, 37.8 um)  ->  g_lane[3].u_lane.result_pipe[12]/SI  (267.7, 96.1 um)   -6.0 ps
   g_lane[2].u_lane.u_fma.s2_product_sum[0]/QN (265.4, 34.6 um)  ->  g_lane[3].u_lane.gather_data[28]/SI  (253.5, 86.9 um)   -3.3 ps
   g_lane[2].u_lane.u_fma.s3_operand_x[23]/QN  (265.6, 33.2 um)  ->  g_lane[3].u_lane.read_pipe[19]/SI    (258.7, 92.6 um)   -0.6 ps

On the worst, the launch clock arrives at 192.0 ps and the capture clock at 241.3 ps at FF, and the data takes 53.6 ps, 46.7 of it in the flop. The chains keep the base's order, which was stitched from each flop to the nearest one not yet taken in the base's placement. In the refit these three pairs stand about 55 um apart and sit on leaves of the tree 49 ps apart. The ECO stage repaired hold with an 8 ps margin on the route stage's wires and put no buffer on them, and after its full reroute they missed. The flow's extraction after the balance stage showed the same -5.99 ps as sign-off.

The fix is not made in this run. Two ways follow from the cause and are open for the next run: a hold margin in the ECO stage that covers what its reroute moves on such long scan hops, or a hold round after the reroute that routes only the new buffers' nets (the tool notes' remedy for DRT-1231: remove the wires of the nets that it names as well and route again). Either reruns the refit from its ECO stage. The miss is listed in ``signoff/pending`` with this figure.

Five worst setup paths of the refit, func mode, SS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start point
     - End point
     - Group
     - Unit
   * - +3.9
     - ``u_sequencer.parity$_SDFFE_PP0P_``
     - ``u_vector_net.read_data[125]$_DFF_P_``
     - core_clk
     - srs_sequencer to srs_vector_net
   * - +4.3
     - ``g_lane[1].u_lane.u_fma.s3_sign_product$_DFF_P_``
     - ``g_lane[1].u_lane.u_fma.s4_magnitude[41]$_DFF_P_``
     - core_clk
     - srs_lane [1]
   * - +5.1
     - ``g_lane[1].u_lane.u_fma.s3_sign_product$_DFF_P_``
     - ``g_lane[1].u_lane.u_fma.s4_magnitude[47]$_DFF_P_``
     - core_clk
     - srs_lane [1]
   * - +9.8
     - ``g_lane[1].u_lane.u_fma.s3_sign_product$_DFF_P_``
     - ``g_lane[1].u_lane.u_fma.s4_magnitude[23]$_DFF_P_``
     - core_clk
     - srs_lane [1]
   * - +10.0
     - ``u_sequencer.parity$_SDFFE_PP0P_``
     - ``u_vector_net.read_data[97]$_DFF_P_``
     - core_clk
     - srs_sequencer to srs_vector_net

Five worst hold paths of the refit, func mode, FF
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Slack (ps)
     - Start point
     - End point
     - Group
     - Unit
   * - -6.0
     - ``g_lane[2].u_lane.u_fma.s3_operand_x[36]$_SDFF_PP0_``
     - ``g_lane[3].u_lane.result_pipe[12]$_SDFF_PP0_``
     - core_clk
     - srs_lane [2] to srs_lane [3]
   * - -3.3
     - ``g_lane[2].u_lane.u_fma.s2_product_sum[0]$_DFF_P_``
     - ``g_lane[3].u_lane.gather_data[28]$_DFF_P_``
     - core_clk
     - srs_lane [2] to srs_lane [3]
   * - -0.6
     - ``g_lane[2].u_lane.u_fma.s3_operand_x[23]$_SDFF_PP0_``
     - ``g_lane[3].u_lane.read_pipe[19]$_SDFF_PP0_``
     - core_clk
     - srs_lane [2] to srs_lane [3]
   * - +2.7
     - ``g_lane[3].u_lane.in_data[22]$_DFF_P_``
     - ``g_lane[3].u_lane.source_bank[0]$_DFFE_PP_``
     - core_clk
     - srs_lane [3]
   * - +3.6
     - ``u_device_eval.current_tag[170]$_SDFF_PP0_``
     - ``u_device_eval.current_tag[164]$_SDFF_PP0_``
     - core_clk
     - srs_device_eval


Own checks and the comparison (R13N)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The refit's own checks in the same make all passed: scan shift through the base's eight chains, four-state, utilization 55.4% against its 55.5% (17,355.7 um2 of cells on 31,344.8 um2 free), SLVT 4.3% of 129,897 cells, SRAM hold at FF at least 5.7 ps, the clock pair at +5.0 / +6.3 / +4.9 ps at SS / TT / FF, and the full sweeps. Its views read back, the Liberty model within 0.54 ps of the block's own timing of 2,474 port figures at each corner.

The pin comparison of the two final databases passed for all 824 ports, and ``doc/pin_comparison.rst`` came out unchanged. On the broken copy it failed as it must (irq a track short, probe_valid moved into the strip, two north pins swapped, among its findings), and the base's final database failed the refit's utilization target at 49.8%. The make then exited with status 2, on the refit's sign-off verdict alone.

Unchecked and open
~~~~~~~~~~~~~~~~~~

- The refit's hold miss above; it is in ``signoff/pending``.
- ``make backend-checks-bad`` did not run in R13 (it is not part of ``make signoff``).
- The ECO stage's pads on cfg_clk moved the refit's pair from an estimated -7.2 ps to -31.1 ps at SS once routed; the balance stage brought it to +5.0 ps with seven SLVT swaps. The pads' placement after legalization was not read.

