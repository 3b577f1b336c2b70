R12: the closing run of the base revision, and the refit's stages (R12N)
=====================================================================

R12 began as one ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean checkout of commit 9f06227, with an empty build folder. At that commit ``make signoff`` built one revision (the base) and ran the sign-off command at ``-j THREADS``; the two-revision target and ``SIGNOFF_JOBS`` came after it (commit 9d7f549). It ran synthesis, floorplan, placement, the tree, route and ECO stages, the balance and final stages, the views and the clock reports with no step done by hand, and was 17 minutes into the whole ``signoff run`` when it was stopped: the ECO stage had ended at -3.28 ps of setup at SS on the flow's extraction, and the sign-off run could only confirm that. Commit 2b3672c adds a setup pass to the balance stage, and R12b is ``make signoff-design THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` on a checkout of that commit over the same build folder: the stage keys are content hashes, so synthesis to ECO were kept and the balance stage and everything after it ran again. R12 is therefore not one command from an empty build folder; the next such run is the release run.

The refit's stages (R12N) ran beside it from commit 9f06227 in a build folder of their own: synthesis to the tree at six threads, the route stage and after at eight, with its detailed route started only once the base's ECO stage had ended.

The divider's hidden bit
------------------------

R10's rtl check found 47 of 16,384 registers whose next states differ from the RTL, all in the sequencer's divider, and noted that every difference comes through ``u_sequencer.u_divider.divisor[23]``, the one RTL register without a partner in the netlist::

   fail registers: 47 of 16384 registers' next states differ from the RTL: u_sequencer.u_divider.quotient[0], ...
   note: 1 registers of the RTL have no partner: u_sequencer.u_divider.divisor[23]
   note: every difference comes through those registers: rebuild if the RTL changed; ...

Every load sets that bit to 1, so synthesis keeps it as a constant. A comparison that starts from an arbitrary state with the bit at 0 parts from the netlist there. Commit 9f06227 makes the register the 23-bit fraction and gives both subtractors ``{2'b01, divisor}``, with that report as the reason. Behaviour from reset is unchanged. Synthesis moved by six cells (119,687 to 119,693), so every stage ran again; that is this run.

Stages
------

.. list-table:: R12, base revision, eight threads
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - Synthesis
     - 147 s
     - 119,693 cells, 21,341.6 um2
   * - Floorplan
     - 19 s
     - base outline, 16,085 flops to scan flops, 44.5% of the free area before placement
   * - Placement
     - 1,273 s
     - eight chains (2,502 or 2,503 x 6, 517, 552)
   * - Tree
     - 1,776 s
     - setup +2.18 ps, hold +9.16 ps (estimated wires); the machine was shared with trial runs
   * - Route
     - 3,682 s
     - global routes without overflow, setup -1.02 ps and hold +5.40 ps on them; detailed routing ended with 0 violations
   * - ECO
     - 3,119 s
     - on extracted wires: setup -28.36 ps and hold -1.03 ps before; 58 slew buffers, 8 cells resized for setup (+14.4 ps), 32 hold buffers, then every signal net routed again (0 violations): setup -3.28 ps, hold +0.32 ps, clock pair +9.4 / +12.4 ps at SS / FF
   * - Balance (R12b)
     - 307 s
     - 8 core_clk tree cells to SLVT (pair -7.3 / +7.3 ps at SS / FF), 20 cells of the two paths under +2 ps to SLVT (setup -3.28 to +27.02 ps, hold +0.33 ps unchanged), 1 slew driver; 29 swaps
   * - Final (R12b)
     - 28 s
     - GDS with 157 cells

The ECO stage's repair met setup at +14.4 ps on the route stage's wires, and its full reroute took 17.7 ps of that back, more than the 8 ps margin. The balance stage now closes what a reroute takes back, with swaps that need no new wires.

Sign-off (R12b)
---------------

R12b ran the balance stage with its new setup pass, the final stage, the views (every read-back passed; the Liberty model within 0.44 ps of the block's own timing of 2,474 port figures without derates at each corner), the clock reports, the whole ``signoff run -j 8 --record`` and the project's own checks, in 3,481 s, and exited 0. The sign-off run took about 31 minutes beside the refit's ECO stage::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 49 s
   PASS  design       14 of 14 items passed, 60 s
   PASS  structure    7 of 7 items passed, 61 s
   PASS  bench        14 of 14 items passed, 74 s
   PASS  placement    4 of 4 items passed, 97 s
   PASS  grid         7 of 7 items passed, 124 s
   PASS  coverage     3 of 3 items passed, 159 s
   PASS  equiv        6 of 6 items passed, 160 s
   PASS  lvs          7 of 7 items passed, 384 s
   PASS  crossings    4 of 4 items passed, 386 s
   PASS  gatesim      18 of 18 items passed, 636 s
   PASS  power        5 of 5 items passed, 695 s
   PASS  electrical   13 of 13 items passed, 893 s
   PASS  parasitics   3 of 3 items passed, 895 s
   PASS  corners      11 of 11 items passed, 898 s
   PASS  slack        45 of 45 items passed, 900 s
   PASS  macros       19 of 19 items passed, 943 s
   PASS  drc          3 of 3 items passed, 1005 s
   PASS  mutants      2 of 2 items passed, 1098 s
   PASS  rtl          7 of 7 items passed, 1301 s
   PASS  exceptions   3 of 3 items passed, 1442 s
   PASS  constrained  19 of 19 items passed, 1443 s
   PASS  clocks       22 of 22 items passed, 1443 s
   PASS  sdc          24 of 24 items passed, 1444 s
   PASS  ir           2 of 2 items passed, 1489 s
   PASS  routing      6 of 6 items passed, 1880 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kokopu_srs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The record check is not applicable in a ``--record`` run; its 15 figures are in ``runs/signoff.csv``. The rtl check proves 16,372 of 16,384 registers, and notes that 12 compare points (the probe buffer's ``frame_beats``, ``node_beats`` and ``latest_header[36..39]``) rest on 20,000 random cycles and are not a full proof. The divider's 47 registers of R10 are gone. The worst setup path in shift mode is +17.0 ps at SS.

The project's own checks, all passed: scan shift through the eight chains, four-state in the RTL and the netlist, utilization 49.8% (target 50%), SLVT 4.2% of 129,498 cells, SRAM hold at FF at least 8.6 ps, the clock pair at -7.3 / +1.4 / +7.3 ps at SS / TT / FF, and the full reset and stop sweeps. ``make backend-checks-bad`` on the same commit and database: every broken input failed as expected (SLVT, utilization, scan shift, four-state, SRAM hold, clock pair, and the Liberty, LEF, GDS, SDC and SPEF read-backs).

.. list-table:: Figures, R10 and R12b (sign-off)
   :header-rows: 1

   * - Figure
     - R10
     - R12b
   * - Setup at SS, func / shift
     - +2.1 / +68.5 ps
     - +27.0 / +17.0 ps
   * - Hold at FF
     - +1.9 ps
     - +4.7 ps
   * - Pins over the slew limit, every corner and mode
     - 0
     - 0 (worst 306 ps at FF)
   * - core_clk minus cfg_clk mean arrivals, SS / TT / FF
     - -0.2 / +1.8 / +1.9 ps
     - -7.3 / +1.4 / +7.3 ps
   * - Clock skew at SS (sign-off figure)
     - 67.8 ps
     - 55.9 ps
   * - rtl registers differing
     - 47
     - 0
   * - Router violations, DRC violations
     - 45,370 (patches dropped), fail
     - 0, 0
   * - Power (workload), IR drop
     - 91.0 mW, 1.05%
     - 91.4 mW, 0.81%
   * - Cells: synthesis / placed
     - 119,671 / 129,068
     - 119,677 / 129,498
   * - Wire length
     - not in this record
     - 850,142 um
   * - Coverage, lines / branches; mutants, all / control
     - 99.2% / 98.2%; 96.7% / 80%
     - 99.2% / 98.2%; 96.7% / 80%

The five worst paths of R12b's sign-off run, read from its path reports by ``flow/worst_paths.py``, with the top-level unit of each start and end point:

Five worst setup paths, func mode, SS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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

Five worst hold paths, func mode, FF
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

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



Incremental ECO routing: the third attempt
------------------------------------------

The ECO stage routes every signal net again (about 58 minutes at eight threads), and two attempts at routing only the edits had failed (R10 record). The third followed the tool notes' ECO sequence with one change of cause: R10's attempts extracted parasitics inside the ECO session, and that extraction rewrites every wire, so this one read parasitics extracted in a session of its own. The script is ``flow/trials/eco_incremental.tcl``; it ran on R11's route-stage database at six threads while R12's placement ran.

- With the route stage's guides kept on every net, ``global_route -start_incremental`` took 7 s, the edits changed the pins of 214 nets (129 of them had wires, which were removed; the rest had none, the inserted buffers' new nets among them), and ``global_route -end_incremental`` left guides on all 128,630 signal nets. The router took them all up again: 1,091 violations at 30% of the first iteration, as in a full route, and the trial was stopped there.
- With the guides of the 128,416 untouched nets cleared, only the 214 changed nets had guides. Pin access took 5 minutes, and the first iteration grew from 6 GB to 21.5 GB, reached 1,181 violations at 30% and stopped with ``[ERROR DRT-1231] Pin g_lane\[2\].u_lane.u_fma.result\[4\]$_DFF_P_/SE does not have access point``, on the untouched scan-enable net, as in R10's second attempt.

So the router's memory does not come from the nets it routes: it grows to about 21 GB in the first iteration whatever the number of nets, and an ECO round cannot run beside another detailed route either way. Three different attempts have not made the incremental round work on this design, so the full reroute stays, and the time of a round (about an hour at eight threads) is recorded here as the limit. The tool notes' remedy for DRT-1231 (remove the wires of the nets it names and route again) was not tried: the net it named is the scan enable's tree, so each round would reroute a net that reaches every flop.

Two revisions in one make
-------------------------

``make signoff`` now builds both revisions side by side, each in its own build folder and make, then runs the pin comparison, its broken copy and the refit's utilization target on the base's final database (commit 9d7f549). Detailed routing peaked at 27 GB in R10 and the refit's route was stopped by the memory guard beside a sign-off run (R10N), so the route and ECO stages and the sign-off runs take one lock in turn (``flock`` on ``build/.heavy.lock``), and the other stages overlap them. The refit's sign-off run starts once the base's stages are done, because its ``[frozen]`` table starts from the base's final database. This target has not run yet.

With four detailed routes of about an hour and two sign-off runs of about an hour each in series, the two-revision run needs six to seven hours at eight threads, which is more than one working session. That is an open item of the release: the time of the ECO round (above) and of the sign-off runs sets it.

Refit (R12N)
------------

The refit ran from the base's netlist with ``REVISION = north`` (commit 9f06227 to the ECO stage, 2b3672c from the balance stage on, since the checkout of its make was moved to that commit while its ECO stage ran). Synthesis to the tree at six threads, the route stage and after at eight.

.. list-table:: R12N, refit
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - Placement
     - 1,225 s
     - legal in the 51 um middle band
   * - Tree
     - 933 s
     - setup -0.92 ps, hold +12.88 ps (estimated wires); pair +8.9 ps at FF
   * - Route
     - 3,495 s
     - global routes without overflow, setup -4.27 ps and hold -4.36 ps on them before detailed routing; 27,838 violations after the first iteration of detailed routing (about 7,000 in the base), 0 at the end
   * - ECO
     - 2,802 s
     - setup -47.58 ps and hold -11.94 ps on extracted wires before; after the repairs and the full reroute setup +4.91 ps, hold +4.73 ps, pair +5.6 / +8.5 ps at SS / FF
   * - Balance
     - 258 s
     - 4 core_clk tree cells to SLVT, pair -5.0 / +5.4 ps at SS / FF; no path under +2 ps, so no setup swap; hold +5.74 ps

On the refit's final database (own checks run by hand, not yet through ``make signoff``): utilization 55.2% against its target of 55.5% (pass), and the base's final database at the refit's target 49.8% (fail, as it must); SLVT 4.2% of 129,651 cells. The pin comparison of the two final databases passes for all 824 signal ports (343 west, 23 south, 343 east, 115 north) and is committed as ``doc/pin_comparison.rst``; on a broken copy of the refit's tree-stage database (a west pin 1 nm higher, a north pin a track short, an east pin in the strip, two north pins swapped, one port removed) it failed with eight findings.

Sign-off (R12N)
~~~~~~~~~~~~~~~

``make signoff-design DESIGN=kokopu_srs_north THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record`` on commit 2b3672c, once R12b had ended, ran the refit's whole sign-off run in about 39 minutes::

   FAIL  frozen       2 of 3 items passed, 320 s
           fail logic: 14936 changes: g_lane[0].u_lane.count[0] (its cell or an input differs), ...
   FAIL  clocks       20 of 22 items passed, 1517 s
           fail slew/func/TT: 77.114 ps (at most 60), u_element.kind_pipe[4]$_DFF_P_/CLK; 1 of 16091 pins over
           fail slew/shift/TT: 77.114 ps (at most 60), u_element.kind_pipe[4]$_DFF_P_/CLK; 1 of 16091 pins over
   SIGNOFF FAIL kokopu_srs_north (not signed off): 27 passed; failed: frozen, clocks; not applicable: antenna, rebuilt, levels, faults, record

Setup +4.9 ps at SS (func) and +129.0 ps (shift), hold +5.8 ps at FF, 0 pins over the slew limit, IR drop 1.05%, 91.3 mW, die 40,904 um2 (both goals met), 0 router and 0 DRC violations; routing, DRC, LVS, rtl, equiv and gatesim passed.

- frozen/logic: the start and final netlists differ on the SI input of each scan flop (``g_lane[0].u_lane.count[0]``: ``.SI(_000202_)`` in the base's final netlist, ``.SI(_000201_)`` in the refit's). The scan chains are stitched by location after global placement in each revision, so the order follows the new placement. [frozen] logic allows sizes, buffers, inverter pairs, cloned gates and swaps of like pins, not a new chain order. The fix is at that cause: the refit's stitching takes the base's chain order, which reruns the refit from placement. It was not made in this run.
- clocks/slew: one clock pin, ``u_element.kind_pipe[4]$_DFF_P_/CLK``, at 77.1 ps at TT against 60 ps. The refit's tree stage already reported that pin as its largest clock pin slew (84.2 ps at FF), and the base's worst clock pin slew is 39.9 ps at TT. Its leaf driver and net were not read yet; that is the next step for this class.

The refit's figures are recorded with ``--record`` in ``runs/signoff.csv`` beside the base's. The refit's own checks in the same make all passed: scan shift through the eight chains, four-state, utilization 55.2% (target 55.5%), SLVT 4.2%, SRAM hold at FF, the clock pair at -5.0 / +2.0 / +5.4 ps at SS / TT / FF, and the full sweeps; the make exited non-zero on the sign-off verdict alone.
