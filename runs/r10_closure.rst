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
