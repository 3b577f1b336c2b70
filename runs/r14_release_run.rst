R14: the release run of both revisions
======================================

R14 is one ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean checkout of commit e4fdfe4, with an empty build folder, started at 16:13 and ended at 20:59 (17,119 s, 4 hours 45 minutes), exit status 0. As in R13 it built both revisions side by side with no step done by hand, ran the whole ``signoff run -j 8 --record`` of each with its five worst paths and the project's own checks, and ended with the pin comparison, its broken copy and the refit's utilization target on the base. R14 names the base's part of the run and R14N the refit's.

What changed since R13
----------------------

R13N failed on hold alone: three scan inputs of lane 3, fed straight from flops of lane 2's multiply-add, missed at FF by -6.0, -3.3 and -0.6 ps. We timed the three paths on R13N's route-stage and ECO-stage databases, each with the flow's extraction:

.. list-table:: Worst of the three paths at FF, R13N
   :header-rows: 1

   * - Figure
     - Route stage
     - After the ECO stage
   * - Launch clock at ``g_lane[2].u_lane.u_fma.s3_operand_x[36]``
     - 197.8 ps
     - 192.0 ps
   * - Flop delay to QN (load on QN)
     - 48.6 ps (12.4 fF)
     - 46.7 ps (9.7 fF)
   * - Wire to ``g_lane[3].u_lane.result_pipe[12]/SI``
     - 14.2 ps
     - 6.8 ps
   * - Capture clock
     - 242.7 ps
     - 241.3 ps
   * - Hold slack
     - +9.9 ps
     - -6.0 ps

The ECO stage repairs hold with an 8 ps margin on the route stage's wires, so it left these paths alone at +9.9, +9.4 and +12.4 ps. It then routes every signal net again from new global routes, and the new wires made the launch clock 5.7 ps earlier and the 55 um data wire 7.3 ps faster. Any margin set before that reroute can be taken back by it, and routing only new hold buffers afterwards failed three times on this design (R10 and R12 records). The fix therefore acts after the last routing, where no wire changes.

Commit e4fdfe4 gives the balance stage a hold pass ahead of its setup pass. Each path below zero at FF on the flow's extraction takes RVT twins of the same footprint for its cells from the launching register on, the capturing register aside. The swaps are kept only where the path gains and the worst setup slack at SS stays at or above the lower of its value before the pass and 2 ps. On such a scan hop the launching flop is the only cell. Synthesis and the repairs still map LVT and SLVT only.

Before the release run, the new balance stage ran on R13's ECO databases:

- Refit: the three flops to RVT took the paths from -5.99, -3.32 and -0.59 ps to +5.07, +7.66 and +10.33 ps, worst hold +2.66 ps, setup +3.93 ps unchanged, and the setup pass then made the same 64 SLVT swaps as in R13N. ``signoff run --only slack`` on a final database made from it passed: ``PASS slack 45 of 45 items passed``, setup +3.9 ps, hold +2.7 ps.
- Base: no path below zero (worst +0.33 ps on the flow's extraction, +4.7 ps at sign-off), and the balance database came out byte for byte equal to R13's.

Detailed routing now takes 14 threads under the lock (12 in R13). The rest is unchanged: ``THREADS = 8`` for the other stages and 8 jobs for each sign-off run.

Stages
------

Every stage of both revisions repeated R13's results: the synthesized netlist, the placed, ECO and balance databases of the base and the refit's ECO database have the same checksums as R13's, and the detailed routes went through the same violation counts at every iteration at 14 threads as at 12. The refit's balance database differs from R13N's only by the three RVT swaps.

.. list-table:: R14 and R14N, wall time by stage
   :header-rows: 1

   * - Stage
     - Base (R14)
     - Refit (R14N)
     - Result
   * - Synthesis
     - 154 s
     - 147 s
     - 119,693 cells, the same netlist for both
   * - Floorplan
     - 19 s
     - 17 s
     - 16,085 flops to scan flops
   * - Placement
     - 1,106 s
     - 1,082 s
     - eight chains; the refit's from the base's placed database
   * - Tree
     - 1,731 s
     - 788 s
     - as in R13
   * - Route
     - 2,815 s (3,298 s in R13)
     - 2,931 s (3,791 s)
     - 0 violations at the end; peak 34.4 GB and 25.3 GB
   * - ECO
     - 1,995 s (2,490 s)
     - 2,318 s (2,777 s)
     - setup -3.28 / -4.27 ps, hold +0.32 / -5.99 ps after the full reroute (flow's extraction); peak 34.8 GB and 28.1 GB
   * - Balance
     - 263 s
     - 259 s
     - base: no hold path below zero, 8 + 20 + 1 SLVT swaps, setup +27.02 ps; refit: 3 flops to RVT (hold -5.99 to +2.66 ps), 7 + 64 SLVT swaps, setup +3.93 ps
   * - Final
     - 26 s
     - 27 s
     - GDS

The four detailed routes and the two sign-off runs took the lock in turn: base route (17:04 to 17:51), refit route (17:51 to 18:40), base ECO (18:40 to 19:11), refit ECO (19:11 to 19:50), then the base's sign-off run and the refit's. At 14 threads the four routing stages took 10,059 s against 12,356 s at 12 threads in R13.

Sign-off of the base (R14)
--------------------------

The base's whole sign-off run took about 32 minutes (19:50 to 20:22), once the refit's ECO stage had left the lock::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 38 s
   PASS  structure    7 of 7 items passed, 56 s
   PASS  bench        14 of 14 items passed, 64 s
   PASS  design       14 of 14 items passed, 70 s
   PASS  coverage     3 of 3 items passed, 107 s
   PASS  equiv        6 of 6 items passed, 118 s
   PASS  placement    4 of 4 items passed, 134 s
   PASS  grid         7 of 7 items passed, 165 s
   PASS  lvs          7 of 7 items passed, 346 s
   PASS  power        5 of 5 items passed, 623 s
   PASS  gatesim      18 of 18 items passed, 719 s
   PASS  mutants      2 of 2 items passed, 730 s
   PASS  parasitics   3 of 3 items passed, 828 s
   PASS  electrical   13 of 13 items passed, 829 s
   PASS  slack        45 of 45 items passed, 831 s
   PASS  corners      11 of 11 items passed, 831 s
   PASS  drc          3 of 3 items passed, 938 s
   PASS  rtl          7 of 7 items passed, 1187 s
   PASS  exceptions   3 of 3 items passed, 1350 s
   PASS  constrained  19 of 19 items passed, 1350 s
   PASS  clocks       22 of 22 items passed, 1350 s
   PASS  sdc          24 of 24 items passed, 1351 s
   PASS  macros       19 of 19 items passed, 1352 s
   PASS  crossings    4 of 4 items passed, 1389 s
   PASS  ir           2 of 2 items passed, 1416 s
   PASS  routing      6 of 6 items passed, 1809 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kokopu_srs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure equals R13's, since the databases are the same: setup +27.0 ps at SS in func and +17.0 ps in shift, hold +4.7 ps at FF, clock skew 55.9 ps, worst clock pin slew 39.9 ps, 0 router and 0 DRC violations, IR drop 0.81% (5.65 mV) at 91.4 mW, die 44,433 um2, 119,677 cells at synthesis and 129,498 placed. The 15 record figures are in ``runs/signoff.csv``.

The base's own checks in the same make all passed: scan shift through the eight chains, four-state in the RTL and the netlist, utilization 49.8% (target 50%), SLVT 4.2% of 129,498 cells (no RVT cell beyond the taps), SRAM hold at FF at least 8.4 ps, the clock pair at -7.3 / +1.4 / +7.3 ps at SS / TT / FF, and the full reset and stop sweeps. The views read back, the Liberty model within 0.44 ps of the block's own timing of 2,474 port figures at each corner. ``make backend-checks-bad`` ran on the base's final database beside the release run (from 19:21, at low priority), and each of its 11 broken inputs failed as expected.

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

Sign-off of the refit (R14N)
----------------------------

The refit's whole sign-off run took about 29 minutes (20:22 to 20:51)::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 55 s
   PASS  structure    7 of 7 items passed, 77 s
   PASS  placement    4 of 4 items passed, 90 s
   PASS  bench        14 of 14 items passed, 91 s
   PASS  grid         7 of 7 items passed, 110 s
   PASS  design       14 of 14 items passed, 110 s
   PASS  equiv        6 of 6 items passed, 160 s
   PASS  crossings    4 of 4 items passed, 172 s
   PASS  coverage     3 of 3 items passed, 182 s
   PASS  frozen       3 of 3 items passed, 301 s
   PASS  mutants      2 of 2 items passed, 512 s
   PASS  lvs          7 of 7 items passed, 579 s
   PASS  power        5 of 5 items passed, 685 s
   PASS  gatesim      18 of 18 items passed, 750 s
   PASS  parasitics   3 of 3 items passed, 877 s
   PASS  electrical   13 of 13 items passed, 877 s
   PASS  slack        45 of 45 items passed, 880 s
   PASS  corners      11 of 11 items passed, 880 s
   PASS  ir           2 of 2 items passed, 903 s
   PASS  drc          3 of 3 items passed, 935 s
   PASS  rtl          7 of 7 items passed, 1240 s
   PASS  macros       19 of 19 items passed, 1378 s
   PASS  exceptions   3 of 3 items passed, 1396 s
   PASS  constrained  19 of 19 items passed, 1397 s
   PASS  clocks       22 of 22 items passed, 1397 s
   PASS  sdc          24 of 24 items passed, 1397 s
   PASS  routing      6 of 6 items passed, 1781 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kokopu_srs_north: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The refit passes every check that the base passes, and frozen as well (ports, logic and pin order against the base's final database of this run). Setup is +3.9 ps at SS in func and +116.6 ps in shift, hold +2.7 ps at FF (``g_lane[3].u_lane.in_data[22]`` to ``g_lane[3].u_lane.source_bank[0]``, a path inside lane 3 that the balance stage did not touch), clock skew 55.0 ps, worst clock pin slew 39.4 ps, 0 router and 0 DRC violations, IR drop 1.06% (7.42 mV) at 91.8 mW, die 40,904 um2 (both goals met), 129,897 cells placed.

.. list-table:: Refit, R13N and R14N (sign-off)
   :header-rows: 1

   * - Figure
     - R13N
     - R14N
   * - Hold at FF
     - -6.0 ps, 3 endpoints, fail
     - +2.7 ps, pass
   * - The three scan inputs of lane 3
     - -6.0, -3.3, -0.6 ps
     - +5.1, +7.7, +10.3 ps (flow's extraction, which gave -5.99, -3.32 and -0.59 before)
   * - Setup at SS, func / shift
     - +3.9 / +116.6 ps
     - +3.9 / +116.6 ps
   * - RVT cells besides taps
     - 0
     - 3
   * - Verdict
     - SIGNOFF FAIL (slack)
     - SIGNOFF PASS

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
   * - +3.7
     - ``g_lane[3].u_lane.u_fma.s2_product_sum[20]$_DFF_P_``
     - ``u_probe.u_buffer.read_word[3]$_DFFE_PP_``
     - core_clk
     - srs_lane [3] to srs_probe
   * - +3.8
     - ``g_lane[2].u_lane.gather_data[24]$_DFF_P_``
     - ``u_vector_net.data_in[2][24]$_DFF_P_``
     - core_clk
     - srs_lane [2] to srs_vector_net
   * - +3.8
     - ``g_lane[3].u_lane.u_fma.s2_product_sum[19]$_DFF_P_``
     - ``u_probe.u_buffer.read_word[36]$_DFFE_PP_``
     - core_clk
     - srs_lane [3] to srs_probe

Own checks and the comparison (R14N)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The refit's own checks in the same make all passed: scan shift through the base's eight chains, four-state, utilization 55.4% against its 55.5% (17,355.7 um2 of cells on 31,344.8 um2 free), SLVT 4.3% of 129,897 cells (3 RVT), SRAM hold at FF at least 5.7 ps, the clock pair at +5.0 / +6.3 / +4.9 ps at SS / TT / FF, and the full sweeps. Its views read back, the Liberty model within 0.54 ps of the block's own timing of 2,474 port figures at each corner.

The pin comparison of the two final databases passed for all 824 ports, and ``doc/pin_comparison.rst`` came out unchanged. On the broken copy it failed as it must::

   FAIL irq moved by (0.000, -11.832) um, not (0.000, -11.880)
   FAIL probe_valid moved by (0.000, 78.416) um
   FAIL probe_valid in the strip, reaching y = 137.000 um above the refit core at 136.620 um
   FAIL s_axil_wdata[0] moved by (1.008, -11.880) um, not (0.000, -11.880)
   FAIL s_axil_wdata[1] moved by (-1.008, -11.880) um, not (0.000, -11.880)

The base's final database failed the refit's utilization target (``utilization: FAIL 49.8%, target 55.5% within 2.5 points``). The make then exited with status 0. After it, ``make backend-checks-bad`` ran on the refit's final database (21:01 to 21:16), and each of its 11 broken inputs failed as expected.

Unchecked and open
~~~~~~~~~~~~~~~~~~

- Hold is thin in both revisions: +4.7 ps in the base at a port input and +2.7 ps in the refit. The balance stage judges hold on the flow's extraction with both corners loaded; on the refit's worst paths it gave the sign-off figure to 0.1 ps, and on the base it read 0.33 ps where sign-off reads 4.7 ps.
- ``make backend-checks-bad`` is not part of ``make signoff``; it ran on both final databases by hand, beside and after the run.
- The ECO stage's pads on cfg_clk moved the refit's pair from an estimated -7.2 ps to -31.1 ps at SS once routed; the balance stage brought it to +5.0 ps with seven SLVT swaps. The pads' placement after legalization was not read.
- The ECO stage still routes every signal net again (33 and 39 minutes at 14 threads).
