R10: closure of the base revision, and the refit's first stages (R10N)
=====================================================================

The base revision was built again from synthesis on the frozen RTL with four changes, each made at the cause that R09's sign-off run showed. The stages ran as separate make commands in one build folder, as the scripts were committed: synthesis to the tree stage on commit 70494cc, the route stage on 18f69a7, and the ECO stage on d083077. Every stage key is a hash of its inputs' content, so the closing ``make signoff`` on the final commit reused these databases only where their inputs were unchanged. Eight threads throughout.

Register names
--------------

R09's rtl check paired 209 of 16,386 registers wrongly::

   fail registers: 209 of 16386 registers' next states differ from the RTL: u_vector_net.vector[1][0], ...

Yosys merged the write ports of adjacent words of the vector network's 32-word array into wide ports before mapping, and named the flops after the wide words, ``vector[0][0..511]`` and ``vector[1][0..511]``. The RTL's ``vector[1][k]`` is word 1, so it was paired with the netlist's word 16. The same happened to the device evaluator's ``j_hold`` array, and two flops came out unnamed. The synthesis script now maps register arrays to flops word by word (``memory -nomap -nowiden``, ``memory_map``) before the generic passes. The netlist has 16,097 flops, all named by word (``vector[0..31][0..31]``), against 16,099 in R09, and 119,687 cells against 119,880. The RTL is unchanged.

Outline
-------

The floorplan takes R09's die and core boxes from the setup script instead of deriving them from the netlist's cell area: die 297.054 x 149.580 um, core 294.894 x 147.420 um. The floorplan check gains an outline rule, which passed on R10's floorplan and on the refit's (297.054 x 137.700 um). Macro and pin placement are those of R09.

Slew
----

R09's 25 pins over the 320 ps limit were on four nets:

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Loads
     - Routed length, layers
     - Unit
     - Worst slew at SS
   * - ``u_device_eval.g_off[60]``
     - INVx1
     - 4
     - 122.5 um over a 57 x 19 um box, M2 to M5
     - device evaluator
     - 370.7 ps
   * - ``net4961``
     - BUFx3 (placement repair)
     - 1
     - 213.9 um, M4 and M6
     - device evaluator to vector network
     - 345.7 ps
   * - ``net3301``
     - BUFx3 (placement repair)
     - 66
     - 137.1 um, M2 and M3
     - lane multiply-add
     - 336.4 ps
   * - ``u_device_eval.g_off[49]``
     - INVx1
     - 4
     - 114.7 um over a 51 x 12 um box, M2 to M4
     - device evaluator
     - 332.3 ps

All four had been sized by R09's ECO repair on the route stage's wires, and the ECO stage then removed every signal wire and routed the design again. The new routes took detours, up to 1.6 times the bounding box, and nothing repaired them. The order of work is now:

- The route stage gives each tie load its own tie cell before global routing, and repairs slew with a 25% margin and capacitance with a 20% margin on the global routes, buffering every net over 150 um. R10: 661 slew violations at that margin and 160 long wires, repaired with 1,175 buffers and 141 resized cells.
- The ECO stage repairs with a 20% slew margin on its own extraction, routes globally again, and repairs once more with the same margin on the new global routes before detailed routing. In R10 the first repair found 56 nets and the second 5.
- After detailed routing, the driver of any net still within 5% of the limit takes its SLVT twin, which has the same footprint and needs no new wire. On R09's database this fixed none of the four nets, so it is only a last step.

Clock pair
----------

After R09's routing cfg_clk arrived 24.8 ps ahead of core_clk at SS (22.2 ps at FF), where the tree stage had them 0.8 ps apart. Two facts located the cause:

- The clock report on R09's final database with placement estimates gives the tree stage's figures exactly (379.8 and 379.0 ps at SS). The trees did not change after the tree stage. The difference lies in the parasitics.
- Arrivals at every tree cell of cfg_clk, estimated and extracted, show the loss at two nets: the 150 um net from the cfg_clk port to the root buffer (18.8 ps less once extracted), and a 53 um net driven by a BUFx2 pad of the tree stage's balancing (another 8 ps). core_clk's nets are short next to its buffers, and its arrivals fell 5 to 9 ps.

A uniform change of the clock wire estimate cannot fix this. With the estimate's resistance or capacitance scaled, both clocks moved together and stayed within 3 ps of each other. Swapping whole levels of the core_clk tree to SLVT was tried on R09's database. It moved SS much more than FF, leaving -7.5 ps at SS with 12.2 ps still at FF. The ECO stage now measures the pair on its extraction and adds pads on a stub of the cfg_clk pad chain, choosing by trial the number and size that leave the smaller gap at SS and FF. On R09 this gave two BUFx6f pads, -5.0 ps at SS and +5.2 ps at FF.

The pair is now a check of its own (``make clock-pair``), at most 10 ps at every corner on the routed database, in ``make signoff``. It fails on R09 at SS, TT and FF (+24.8, +23.6 and +22.2 ps), and ``make clock-pair-bad`` shows it failing on a database with 50 ps of source latency added to cfg_clk.

Incremental ECO routing
-----------------------

Two more attempts at routing only the edits were made on R09's routed database:

- The sequence of the tool notes (incremental global routing around the edits, legalization with unchanged cells locked, wires of changed nets removed, detailed routing), with 376 slew repairs touching 1,032 nets. The router took up every net's new guide and routed over the old wires, and reached 1,325,110 violations at 40% of the first iteration, as in R08's trial.
- The same with the guides of all untouched nets cleared, after removing the wires of 25 nets. The router stopped with ``DRT-1231`` on a scan-enable pin of an untouched net.

The full reroute stays, at about 50 minutes a round. The ECO stage therefore balances the clock pair and repairs on the new global routes within its one round, so that no second round is needed.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - Synthesis
     - 130 s
     - 119,687 cells, 16,097 flops
   * - Placement
     - 1,105 s
     - -55.7 ps at SS on ideal clocks
   * - Tree
     - 818 s
     - setup -0.35 ps, hold +13.8 ps on estimates; pair +2.8 ps (SS), +6.5 ps (TT), +8.5 ps (FF)
   * - Route
     - 3,914 s
     - 0 violations after detailed routing
   * - ECO
     - 3,485 s
     - 0 violations; on the flow's extraction setup +2.07 ps, hold +1.88 ps, 0 slew pins within 5% of the limit
   * - Balance
     - 248 s
     - five cfg_clk cells to SLVT, pair -0.2 ps (SS), +1.9 ps (FF)

The ECO stage's pad (one BUFx4) was predicted to leave -1.4 ps at SS and +6.9 ps at FF. Its new routing left -18.3 ps and -2.3 ps instead, because the last pad of the tree stage's cfg_clk chain, a BUFx2, drives a 77 um net to the root buffer, and the router laid that net out anew. The balance stage (``flow/balance.tcl``) was added for this run and swaps levels of the later clock's tree to SLVT on the routed database.

Sign-off
--------

``make signoff THREADS=4`` ran the balance and final stages, the views (every read-back passed), the clock reports and the whole ``signoff run`` at four threads, because a second place-and-route run shared the machine::

   FAIL  lvs          6 of 7 items passed, 680 s
   FAIL  electrical   13 of 15 items passed, 811 s
           fail pending/slew/func/SS: nothing fails under the pending row kokopu_srs:electrical:slew/func/SS: remove the row
   PASS  slack        45 of 45 items passed, 814 s
   FAIL  routing      5 of 21 items passed, 2650 s
           fail rules/Min_Area/M2: 30630 in .../routing/violations.txt ...
   FAIL  drc          2 of 8 items passed, 2900 s
           fail rule/V1.M2.EN.2: 26153 of 'enclosure of V1 by M2 on one side : 5nm' ...
   FAIL  record       15 of 17 items passed, 0 s
   SIGNOFF FAIL kokopu_srs (not signed off): 23 passed; failed: routing, drc, lvs, electrical, record; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

Slew passed at every corner in both modes; the electrical check failed only on the pending rows that had to go. Setup, hold, the clock pair and the views passed. Routing, DRC and LVS failed on one cause, found after the run: ``extract_parasitics`` rewrites every wire and drops the router's patch rectangles. On R10's route-stage database, a DEF written before extraction held 211,103 patches and one written after it held none. R09's ECO stage had written its database before extracting. R10's ECO stage extracted first for its swaps, and the balance stage wrote the database that it had extracted. The fix (commit 4f40513) writes the ECO database straight after detailed routing and makes the balance swaps on a clean copy. The record check failed because wire length and excepted endpoints moved from R09's recorded values.

rtl no longer shows the vector network. Its 47 registers left are the sequencer divider's quotient, remainder and result, with ``divisor[23]`` only in the RTL, and stand in ``signoff/pending``.

The project's own checks did not run on R10: ``make signoff`` reached them after the fix had been committed, and its ECO stage began again on the new key. That make was stopped.

.. list-table:: Figures, R09 and R10 (sign-off)
   :header-rows: 1

   * - Figure
     - R09
     - R10
   * - Setup at SS, func / shift
     - +13.8 / +59.9 ps
     - +2.1 / +68.5 ps
   * - Hold at FF
     - +3.7 ps
     - +1.9 ps
   * - Pins over the slew limit at SS
     - 25
     - 0
   * - core_clk and cfg_clk mean arrivals, core_clk minus cfg_clk, SS / TT / FF
     - +24.8 / +23.6 / +22.2 ps
     - -0.2 / +1.8 / +1.9 ps
   * - Clock skew, core_clk at SS
     - 67.3 ps
     - 67.8 ps
   * - rtl registers differing
     - 209
     - 47
   * - Router violations (sign-off's checker)
     - 0
     - 45,370 (patches dropped)
   * - Power (workload), IR drop
     - 91.1 mW, 1.09%
     - 91.0 mW, 1.05%
   * - Cells: synthesis / placed
     - 119,880 / 128,790
     - 119,671 / 129,068
   * - Coverage, lines / branches; mutants, all / control
     - 99.2% / 98.2%; 96.7% / 80%
     - 99.2% / 98.2%; 96.7% / 80%

Refit (R10N)
------------

The north revision ran from the same netlist with ``REVISION = north`` in its own build folder: floorplan (outline rule passed, 50.1% on the placed cells), placement (-42.5 ps at SS on ideal clocks) and tree (setup +1.79 ps, hold +12.9 ps on estimates; pair -2.8, +3.5 and +6.7 ps at SS, TT and FF). Its route stage, at four threads beside R10's sign-off run, was at 38 violations in detailed routing when a memory guard stopped it with 1.8 GB left on the machine. It has to be run again.

R11: the ECO and balance stages again, with the database written before extraction
-----------------------------------------------------------------------------------

Commit 4f40513, in a build folder holding R10's synthesis to route databases, whose stage keys matched, so only the ECO, balance and final stages ran (eight threads). The ECO stage repeated R10's figures exactly: one BUFx4 pad, 0 violations after detailed routing, setup +2.07 ps and hold +1.88 ps on the flow's extraction, -18.3 ps and -2.3 ps for the pair. The balance stage made the same five swaps (-0.2 ps at SS, +1.9 ps at FF) and wrote them into a clean copy. The final DEF holds 210,489 patch rectangles, against none in R10's.

Time was left for part of a sign-off run only, ``signoff run --only routing,lvs,drc,slack,electrical -j 8``::

   PASS  lvs          7 of 7 items passed, 251 s
   PASS  drc          3 of 3 items passed, 722 s
   PASS  electrical   13 of 13 items passed, 726 s
   PASS  slack        45 of 45 items passed, 726 s
   PASS  routing      6 of 6 items passed, 1144 s
   SIGNOFF PARTIAL kokopu_srs (not signed off): 5 passed; not run: lock, design, bench, ...

Routing, DRC and LVS now pass, so the patch loss was their only cause, and setup, hold and slew pass as in R10.

R11 has no whole sign-off run and no run of the project's own checks yet. ``runs/layout_routed.png`` is R11's final database, and ``runs/congestion_routed.png`` the route stage's usage, which R10 and R11 share.
