R19: release 2.0's first build of both revisions
================================================

R19 is the first build of release 2.0, a new implementation of both revisions from release 1.1's patched sources with spare cells and the 2.0 repair margins (specification, section Release 2.0). It is a development run in the working copy at eight threads (14 for detailed routing), stage by stage with ``make`` and the 2.0 targets, not the release run. Its flow is that of commit 5e3e8a5; the README and these notes came after it.

Changes before the run
----------------------

- Spare cells (``flow/spares.tcl``, sourced by ``flow/place_v2.tcl`` after the scan stitch): 100 groups of 12 cells and a tie cell, 91 on a 13 x 7 grid and 9 beside the sequencer, host registers, step input and probe. The first form put a group in one row, 6.5 um wide. On R14's placement the spare-cell check then found 83 registers more than 30 um from a group (at most 35.0 um): the SRAM address and write data registers in the 11 um channels between the north macro columns, which a group with its 2 um clearance could not enter. Groups now take two rows, 3.5 um wide, and the largest distance on R14's placement fell to 19.4 um.
- The first CI run of the 2.0 flow (commit add7a25) failed the floorplan check on two rules: 2,200 supply pins of the spare gates and ties were open, because the database refuses to connect a dont_touch cell and the flow's global_connect came after the flag, and the shift check of the floorplan check held the spare flops' SE pins at 1 against their tie (200 lines of check_setup). The supply pins are now connected before the flag is set, and the floorplan check leaves spare SE pins out of its shift case analysis. CI then passed on commit b75bd38 in 1,493 s.
- 2.0's placement and balance scripts repeat parts of release 1.0's (``flow/place_v2.tcl`` most of ``flow/place.tcl``, ``flow/balance_v2.tcl`` the clock-pair pass and the extraction of ``flow/balance.tcl``), because a shared edit would change 1.0's stage keys. The tree, route and ECO stages run 1.0's scripts unchanged under ``flow/margins_v2.tcl``, which wraps their repair commands.
- Floorplan: both outlines, pins, macro placement and pass-through columns are release 1.0's, unchanged. We read R18's pictures and worst paths first. The base's worst path (+4.4 ps) was a step input queue path whose wires the full reroute changed, and the refit's (+2.0 ps) a lane 1 multiply-add path inside one lane's logic, both within the cell area and not at a macro or pin. Neither points at a floorplan change, so the margin is asked of the repairs instead.

Stages
------

Both revisions ran side by side, the refit's placement after the base's (it takes the base's chain order and spare list), with each detailed route and each whole sign-off run under the lock. Times are wall times with the other revision's stages, two test sessions of the balance stage and the spare-cell check, and one CI run on the machine at the same time.

.. list-table::
   :header-rows: 1

   * - Stage
     - Base (R19)
     - Refit (R19N)
   * - Synthesis
     - 131 s; 120,271 cells, 21,394 um2, from the patched sources as 1.1's ECO synthesis reads them
     - 128 s; the same netlist
   * - Placement with spares
     - 1,107 s; chains of 2,506 or 2,507 flops x 6, 536 and 552; 100 groups, 1,200 spare cells (185 flops on core_clk, 15 on cfg_clk), the largest move of a group off a macro 21.6 um
     - 1,042 s; the base's chain order and spare list
   * - Tree (setup margin 15 ps, hold 15 ps)
     - 711 s; 6,086 hold buffers; setup +14.1 ps, hold +8.6 ps on placement parasitics
     - 771 s; setup +13.0 ps, hold +11.3 ps
   * - Route (setup margin 22 ps, hold 12 ps)
     - 3,406 s; -111.4 ps on global routes before its repair and +1.9 ps after; detailed routing 31 min, 0 violations, peak 24.4 GB
     - 4,554 s; +3.1 ps after the repair; detailed routing 34 min, 0 violations, peak 29.9 GB
   * - ECO (setup margin 22 ps, hold 12 ps)
     - 4,500 s with 26 min of waiting for the lock; -34.5 ps on its extraction before, 77 slew buffers and 41 hold buffers, then every signal net routed again: -37.1 ps and hold +2.3 ps after
     - 4,933 s with 18 min of waiting; -89.3 ps before, -25.3 ps and hold -2.0 ps after
   * - Balance
     - 785 s; the clock pair from +6.1 / +12.9 ps to -7.2 / +8.8 ps at SS / FF by 5 SLVT tree cells, hold +2.3 to +6.4 ps by 28 RVT cells, setup -37.1 to +16.0 ps by 41 SLVT cells; shift setup +139.8 ps
     - 719 s; the pair from +3.0 / +10.0 ps to -6.8 / +7.1 ps by 2 SLVT cells, hold -2.0 to +7.5 ps by 12 RVT cells, setup -25.3 to +9.9 ps by 63 SLVT cells, one path left under the stage's 12 ps target with no cell left to swap; shift setup +72.1 ps
   * - Final
     - 42 s
     - 44 s

The ECO stage's setup repair found no violation in either revision ("No setup violations found"), where its own extraction had read -34.5 ps and -89.3 ps just before. Its repair_design runs first and leaves the resizer timing every net by wire load models (EST-0027), which hide the long wires of these paths. A session that reads the extraction and calls repair_timing at once found 22 endpoints under the 22 ps margin on the base's route database. So for the next run the 2.0 margins wrapper extracts the routed wires again ahead of each repair_timing of the ECO stage (commit after this record). Run up to its detailed route on R19's base, that ECO found 2 endpoints under the margin after its slew repair and repaired them, and read -9.0 ps on its global routes. Release 1.0's ECO stage has the same blindness, which its balance stage covered (R14's base: -3.3 ps after the ECO, +27.0 ps after the balance). In R19 the balance stage closed the base from -37.1 ps to +16.0 ps, but left the refit at +9.9 ps.

Base: sign-off
--------------

The whole sign-off run (``signoff run signoff/kokopu_srs_v2.toml -j 8 --record``, 47 minutes, the routing check splitting two of its tiles) ended::

   SIGNOFF PASS kokopu_srs_v2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

- Timing: setup +16.0 ps (func) and +139.8 ps (shift) at SS, hold +6.4 ps at FF in both modes; goals setup_slack_ns at least 0.010 and hold_slack_ns at least 0.005 pass. Clock skew 64.5 ps, clock pin slew 36.2 ps, port skew 42.5 ps.
- frozen: ports, pins, pin order and outline equal to the base's 1.0 floorplan database.
- Equivalence with the patched netlist, the RTL match, gate-level simulation, bench (quiet step 324 cycles, pass 321), coverage and mutants, LVS, DRC (0), routing (0 violations) and the grid pass with the spare cells in place.
- Power 91.95 mW: internal 40.75, switching 8.89, leakage 2.31, clock 12.96 and macro 60.48 mW as the power check reports them (the groups overlap: the macro figure holds the SRAMs' own internal and leakage power). IR drop 1.15% (8.02 mV).
- Cell area 17,374 um2, 131,499 placed cells (120,255 at synthesis), wire length 854,871 um. The record check wrote 15 figures to ``runs/signoff.csv``.

The project's own checks in the same make all passed: SLVT 4.3% of 131,499 cells (5,602 SLVT, 28 RVT), utilization 50.5% with the spares (target 50%), scan shift through the eight chains with the spare flops off them, four-state in the RTL, the synthesized and the final netlist, SRAM hold at FF at least 12.0 ps, the clock pair at -7.2 / +3.0 / +8.8 ps at SS / TT / FF, the full sweeps, and the spare-cell check: 100 groups, 1,300 cells with ties, every count by type as listed, every input tied, every output free, the flops on ungated core_clk (185) and cfg_clk (15) leaves and off 21,305 chain nets, and every one of 16,138 registers within 30 um of a complete group (largest 19.4 um, ``g_lane[2].u_lane.g_bank[1].u_bank.host_wstrb_held[1]``). The views were written and read back, the Liberty model within 0.43 ps of the block's own timing of 2,474 port figures at each corner.

Five worst setup paths at SS: four from ``u_sequencer.parity`` to ``u_vector_net.read_data[72]``, ``[90]``, ``[92]`` and ``[81]`` (+16.0, +17.1, +19.1, +19.2 ps, srs_sequencer to srs_vector_net), and ``u_step_in.queue[0][75]`` to ``u_step_in.g_adder[0].u_adder.s1_a[7]`` (+19.9 ps). The first four are one select net that fans out across the die from the sequencer to the vector net's read multiplexers, through four levels of buffers and a 29-load BUFx12f whose wire alone adds 122 ps at SS. Five worst hold paths at FF: ``u_vector_net.vector[28][14]`` to ``vector[18][14]`` and ``vector[28][5]`` to ``vector[18][16]`` (+6.4 ps each, scan hops inside the vector net), ``u_sequencer.raw[1][26]`` to ``u_sequencer.u_adder.s1_b[26]`` (+7.2 ps) and two more above +7 ps (``build/kokopu_srs_v2/reports/worst_paths.rst``).

Against release 1.1 (R18) the base gained setup (+16.0 against +4.4 ps in func) and hold (+6.4 against +4.5 ps), and its shift-mode setup rose from +13.3 to +139.8 ps: the reset path from core_rst_n, 1.1's worst in shift, is now well inside its 1.0 ns bound.

``runs/layout_v2_spares_r19.png`` is the base's final database with the spare cells marked (``make spare-map``, gates and ties in cyan, flops in magenta), scaled to 1,200 pixels and 64 colours by ImageMagick's ``convert``.

Refit: sign-off
---------------

The refit's whole sign-off run (``signoff run signoff/kokopu_srs_north_v2.toml -j 8 --record``) ended::

   SIGNOFF FAIL kokopu_srs_north_v2 (not signed off): 27 passed; failed: electrical, goals; not applicable: antenna, rebuilt, levels, faults, record

- Timing: setup +9.9 ps (func) and +72.1 ps (shift) at SS, hold +7.5 ps at FF. The hold margin is met, and the setup goal (at least +10 ps) is missed by 0.1 ps.
- electrical failed at every corner and mode: 15 pins over the slew limit at SS and TT and 17 at FF, worst ``load_slew1197/A`` at 328.1 ps (SS) and 349.1 ps (FF) against 320 ps, with the SE pins of ``u_device_eval.u_table.macro_wdata`` registers behind it. The balance stage had listed these pins as within 5% of the limit by its own extraction, and its slew pass had no driver left to swap, so the sign-off's extraction reads them about 7 to 9% higher than the flow's.
- frozen (ports, pins, pin order and outline against the refit's 1.0 floorplan), equivalence, the RTL match, gate-level simulation, bench, coverage, mutants, LVS, DRC, grid, placement and power passed.
- Power 92.69 mW: internal 40.84, switching 9.55, leakage 2.31, clock 13.16 and macro 60.48 mW. IR drop 1.29% (9.05 mV). Cell area 17,455 um2, 132,206 placed cells, wire length 1,044,915 um, clock skew 56.9 ps, clock pin slew 49.7 ps.

Five worst setup paths at SS: all from ``u_sequencer.parity`` to ``u_vector_net.read_data[68]``, ``[65]``, ``[67]``, ``[93]`` and ``[86]`` (+9.9, +13.9, +15.1, +16.8, +17.9 ps), the base's worst select net again. Release 1.1's worst refit path, the lane 1 multiply-add, is no longer among them. Five worst hold paths at FF: ``g_lane[3].u_lane.gather_data[0]`` to ``u_vector_net.data_in[3][0]`` and ``u_device_eval.current_hold[31]`` to ``current_hold[27]`` (+7.5 ps each), ``g_lane[1].u_lane.w_rows[6][11]`` to ``u_vector_net.data_in[0][0]`` (+9.2 ps), ``g_lane[3].u_lane.in_data[22]`` to ``g_lane[2].u_lane.u_fma.s2_product_carry[18]`` (+9.6 ps) and ``scan_in[6]`` to ``u_regs.source_nodes[88]`` (+9.9 ps). Against release 1.1 (R18N) setup rose from +2.0 to +9.9 ps and hold from +4.9 to +7.5 ps; shift-mode setup fell from +87.0 to +72.1 ps.

The select net from ``u_sequencer.parity`` limits both revisions. It crosses the die from the sequencer to the vector net's read multiplexers through four levels of buffers. The next build can shorten it by placement (the sequencer beside the vector net) rather than by a margin on every path, and its record will say which.

The project's own checks in the same make all passed: SLVT 4.4% of 132,206 cells (5,863 SLVT, 12 RVT), utilization 56.3% with the spares (target 55.5%), scan shift through the base's eight chains, four-state, SRAM hold at FF at least 10.0 ps, the clock pair at -6.8 / +2.2 / +7.1 ps at SS / TT / FF, the full sweeps, and the spare-cell check (every register within 19.1 um of a complete group, ``g_lane[0].u_lane.g_bank[1].u_bank.macro_wdata[9]``). The views read back, the Liberty model within 0.54 ps of the block's own timing at each corner. ``runs/layout_north_v2_spares_r19.png`` is its spare map.

Both revisions
--------------

The comparison of the two 2.0 databases ran beside the refit's sign-off run and passed: the refit's frozen-only run against the base (ports, logic and pin order, 3 of 3, spare cells included), the pin comparison of all 824 ports (release 1.0's table, ``doc/pin_comparison.rst``, unchanged), and each broken copy failed as it must (the pin comparison's five findings, the base at the refit's utilization target with 50.5%, and the refit with ``spare_g000_flop0`` renamed, ``fail logic: 1 changes: spare_g000_flop9 (added)``). On the base's final database both broken copies of the spare-cell check failed (a group removed, a spare flop's SE open).

Fixes after R19
---------------

Both misses of the refit come from repairs that judged wires by estimates, where the sign-off reads the extracted wires:

- The ECO stage's setup repair found nothing, because its repair_design leaves the resizer on wire load models. The 2.0 margins wrapper now extracts the routed wires again ahead of each repair_timing of the ECO stage (commit 9e30db6). On R19's base, run up to its detailed route, that ECO found and repaired 2 endpoints under the 22 ps margin after its slew repair.
- The scan enable leaves that broke the slew limit came out of the ECO's full reroute about 9% slower than its last repair's 20% margin on global routes allowed for. The wrapper now gives the route and ECO stages' repair_design 35% of slew margin and 25% of capacitance margin.

Neither fix has been through a whole build yet; the next build of both revisions will show their effect, and the refit's two misses stand in ``signoff/pending`` until then.

Not run
-------

- The metal-only trial: only its edit ran, on R19's base (``spare_g000_buf`` before the load ``_114940_/C`` of net ``_008849_``, 311.4 ps of setup slack at SS, 3.6 um of span). Its first form took an untimed net, since the slack read from OpenSTA was scaled as if in seconds; the slack is now read in picoseconds and bounded at 2,000 ps. Its routing, sign-off and clock-pair check, and the refit's trial, were not run, so the question whether spare pins with routed access let the changed nets route where 1.0's and 1.1's new cells did not stays open.
- ``make backend-checks-bad`` on the 2.0 databases, apart from the spare-cell check's two copies.
- The release run of 2.0 (one ``make signoff`` from a clean clone beside the locked files, with its stage times and lock periods).
