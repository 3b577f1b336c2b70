R08: first whole sign-off run, on the routed current netlist
=============================================================

Commit 18e4dfb (flow) with the netlist of commit 526ff58. The macros now stand with their pins on M4 tracks, and the back end ran from the floorplan at eight threads: placement 1,067 s, clock tree 1,171 s, routing 3,258 s, final database and GDS 38 s. Global routing had no overflow (M2 46.4%, M3 44.1%, M4 26.7%, M5 13.2%, M6 18.5%, M7 0.5%), and detailed routing ended with no violation. The flow's own timing read +1.02 ps setup at SS and +8.57 ps hold at FF on global routes after repair.

``signoff run signoff/kokopu_srs.toml --record -j 6`` then ran every check in both modes at SS, TT and FF, in 2,480 s::

   FAIL  electrical   7 of 13 items passed, 464 s
           fail slew/func/SS: 547 pins over; worst _143226_/B 0.4308 ns (at most 0.32), _143227_/B 0.4308 ns (at most 0.32)
   FAIL  slack        42 of 45 items passed, 466 s
           fail setup/func/SS: -0.011714 ns (at least 0), u_sequencer.parity$_SDFFE_PP0P_/QN to u_vector_net.read_data[90]$_DFF_P_/D; 11 of 33141 endpoints miss, by 0.08722 ns in all
           fail hold/func/FF: -0.000444 ns (at least 0), u_regs.table_addr[13]$_SDFFE_PN0P_/QN to u_table_port.target[2]$_DFF_P_/D; 1 of 33139 endpoints miss, by 0.000444 ns in all
   FAIL  rtl          5 of 6 items passed, 2476 s
           fail registers: 209 of 16384 registers' next states differ from the RTL: u_vector_net.vector[1][0], u_vector_net.vector[1][10], ...
   SIGNOFF FAIL kokopu_srs (not signed off): 25 passed; failed: rtl, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Lock, design, bench, coverage (99.2% lines, 97.9% branches), mutants (90% and 80%), gatesim, size, equiv, structure, crossings, placement, macros, grid, routing, power (91.1 mW, of which 60.5 mW is the macros' stated power), ir (0.82%), drc, lvs, corners, parasitics, clocks, sdc, constrained, exceptions and goals passed. The drc check ran the kit's deck on 90 of the die's 450 windows. The lvs check traced metal to the cells' pins, as the kit has no LVS deck.

Causes
------

- Slew. The 547 pins lie on 19 nets. Four are tie-low nets with 120 loads each: synthesis maps each multiply-add's product adder as a module with its carry input tied to 0 and flattens afterwards, so one tie cell drives the whole carry chain. Thirteen are repair buffers with 32 to 128 loads, which met the limit on the flow's estimated parasitics and missed it on extracted ones, and two are small nets with 5 pins over in all, whose cause was not looked into.
- Setup. Eleven paths from the element table parity through the vector network's read select miss by up to 11.7 ps at SS.
- Hold. One path from the register file's table address to the table port misses by 0.4 ps at FF.
- RTL correspondence. Synthesis turns the vector network's 32-word array into registers named ``vector[0][0]`` to ``vector[0][511]`` and ``vector[1][0]`` to ``vector[1][511]``. The check pairs the RTL's ``vector[1][k]`` (word 1) with the netlist's ``vector[1][k]`` (word 16), and leaves the netlist's word 1 (``vector[0][32]`` to ``vector[0][63]``) without a partner. Equivalence with the synthesized netlist and the gate-level runs of the bench pass, so the function is the RTL's, and the failure is one of names.
- The four-state simulation of the RTL failed on ``probe_last``, which was loaded with the frame data and never reset (``four_state: probe_last after core_rst_n, 168 samples: FAIL unknown``).

Fixes
-----

- ``probe_last`` is reset with ``probe_valid`` (RTL change, R09).
- An ECO stage between routing and the final database extracts the routed wires with the kit's rules and the platform's via resistances (which reproduced sign-off's -11.71 ps setup, -0.44 ps hold and -87.22 ps TNS exactly), gives each tie load its own tie cell, repairs slew with a 15% margin and setup and hold with 8 ps, and routes the design again. A first trial routed the edits incrementally and was stopped: the detailed router took guides for every net and routed them over the old wires (1,350,079 violations in the first iteration).
- The register naming is left for the RTL freeze, where the synthesis script must keep one register name per array word and bit. It stands in the pending list.

Other figures from this run: clock skew 59.9 ps (core_clk at SS), core_clk and cfg_clk mean arrivals 24.1 ps apart at SS after routing against 4.0 ps after the tree, port registers within 21.4 ps of their clock's mean, SRAM input hold at FF at least 6.9 ps (``flow/report_sram_hold.tcl``), SLVT 4.1% of 127,568 cells, utilization 48.9%, and all eight scan chains shifted without a broken, reordered or inverted bit.
