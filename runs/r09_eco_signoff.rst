R09: the current RTL to GDS with the ECO stage, and its whole sign-off run
===========================================================================

Commit 97a81c6. The RTL resets ``probe_last`` (the four-state miss of R08), and the bench's sources run catches two more mutants. The back end ran from synthesis at eight threads: 119,896 cells at synthesis, placement, clock tree (setup +0.22 ps, hold +12.4 ps after repair), route 3,624 s and ECO 3,099 s.

Routing ended with one violation after 64 iterations::

   violation type: Metal Spacing
           srcs: net:VSS net:net1437
           bbox = (8.9280, 93.4370) - (8.9460, 93.4510) on Layer M3

The route stage stopped on it as written then. Since the ECO stage routes every signal net again and fails on any violation, the route stage now reports its count and goes on to fill. For this run, the fill section of the new ``flow/route.tcl`` was run by hand on the database that the old one had written, and the stage key was renewed. A clean build runs both in one session.

ECO stage (``flow/eco.tcl``), with the flow's own extraction:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup at SS
     - Hold at FF
     - Slew misses
   * - Routed database
     - +5.25 ps
     - +0.31 ps
     - 224 pins
   * - After the repairs and a new routing, 0 violations
     - +13.78 ps
     - +5.08 ps
     - 25 pins

The repairs gave 990 tie-low and 30 tie-high cells of their own to the tie loads, 329 buffers on 199 nets and 29 resized cells for slew, and 36 hold buffers.

``signoff run signoff/kokopu_srs.toml --record -j 8``::

   PASS  slack        45 of 45 items passed, 1097 s
   FAIL  electrical   11 of 13 items passed, 1094 s
           fail slew/func/SS: 25 pins over; worst _145581_/A 0.3707 ns (at most 0.32), _147540_/A2 0.3705 ns (at most 0.32)
           fail slew/shift/SS: 25 pins over; worst _145581_/A 0.3707 ns (at most 0.32), _147540_/A2 0.3705 ns (at most 0.32)
   FAIL  rtl          5 of 6 items passed, 1509 s
           fail registers: 209 of 16386 registers' next states differ from the RTL: u_vector_net.vector[1][0], ...
   SIGNOFF FAIL kokopu_srs (not signed off): 26 passed; failed: rtl, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup and hold now pass in both modes at every corner. The remaining slew misses come from the new routing, which lengthened some nets that the repair had sized on the old wires. The RTL correspondence failure is the register naming of R08, unchanged. Both stand in ``signoff/pending``.

Figures of the run, with the project's own checks on the same database:

.. list-table::
   :header-rows: 1

   * - Figure
     - R08
     - R09
   * - Setup at SS, func / shift
     - -11.7 / +94.4 ps
     - +13.8 / +59.9 ps
   * - Hold at FF
     - -0.4 ps
     - +3.7 ps
   * - Pins over the slew limit at SS
     - 547
     - 25
   * - Clock skew, core_clk at SS
     - 59.9 ps
     - 67.3 ps
   * - core_clk and cfg_clk mean arrivals apart at SS
     - 24.1 ps
     - 24.8 ps
   * - Port registers from their clock's mean
     - 21.4 ps
     - 17.6 ps
   * - Power (workload), IR drop
     - 91.1 mW, 0.82%
     - 91.1 mW, 1.09%
   * - Coverage, lines / branches
     - 99.2% / 97.9%
     - 99.2% / 98.2%
   * - Mutants, all / control
     - 90% / 80%
     - 96.7% / 80%
   * - Standard-cell area, utilization
     - 16,826 um2, 48.9%
     - 17,123 um2, 49.1% (own check)
   * - SLVT share
     - 4.1%
     - 4.3%
   * - SRAM input hold at FF, worst
     - 6.9 ps
     - 9.8 ps

The scan shift through all eight chains, the four-state simulations of the RTL and the synthesized netlist, the full sweeps, the utilization, SLVT and SRAM hold checks passed, and each failed as expected on its broken input (``make backend-checks-bad``). The cfg_clk tree arrives about 24 ps ahead of core_clk at every corner after routing, against 4 ps after the tree stage. The timing passes with it, but the pair is not balanced as the clock plan intends, and the tree stage's clock wire estimate is the likely cause; this was not looked into further.

The verdict is FAIL rather than OPEN because ``signoff/pending`` was written after the run had started. A second whole run on the same database, with the pending list in place, ended::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN kokopu_srs (not signed off): 27 passed; open: rtl, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Not done in this run: a second repair round on the rerouted wires, and the refit revision. ``make signoff`` was not run as one command from a clean checkout. Its steps ran as ``make route`` (which stopped on the violation above), the fill section by hand, ``make final``, the sign-off command, and ``make views final-clock-reports congestion-map backend-checks``.
