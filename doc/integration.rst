Kokopu-SRS integration
======================

Kokopu-SRS is the switch-resolution solver tile of the simulator chip, which carries eight of them. Each tile is one flat hard block, ``kokopu_srs``, in ASAP7 at 900 MHz. It holds its own clock trees, its 16 SRAM macros and its power grid up to M9, and it is timed and signed off alone. The block is delivered in two revisions, base and north, with the same netlist function, clocks and targets. The north revision is 11.88 um shorter because the host-interface block above it takes a strip off its north edge. The ports and their protocols are in the interface note (Kokopu-SRS interface), and the design in the specification (Kokopu-SRS specification).

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 16 32 24

   * - Port
     - Period (func)
     - Clocks
     - Relation
     - Uncertainty, setup / hold
   * - core_clk
     - 1.111 ns
     - solver, streams
     -
     - 33 / 8 ps
   * - cfg_clk
     - 2.222 ns
     - host interface
     - core_clk divided by two, rising edges aligned with core_clk at the ports
     - 33 / 8 ps
   * - fab_clk
     - 1.000 ns
     - pass-through
     - asynchronous to both
     - 30 / 8 ps

The chip clock unit divides core_clk by two and drives the result into cfg_clk, so the host and every tile take the same divided phase. Inside the block, cfg_clk and core_clk are one synchronous pair. Paths between them are ordinary synchronous paths of one core_clk period, with no synchronizer, so any skew between the two clocks at the block's ports enters those paths directly. The chip must therefore balance cfg_clk at the cfg_clk port against core_clk at the core_clk port, and its SDC should define cfg_clk at the divider as a clock generated from core_clk. The block's own SDC declares it at the cfg_clk port as core_clk divided by two.

fab_clk serves only the pass-through, and no signal crosses between it and the other two clocks, so the chip needs no synchronizer at the block boundary. pt_out_data and pt_out_ctrl follow pt_in_data and pt_in_ctrl two fab_clk edges later.

In scan shift all three clocks run at 10 ns (100 MHz) from the tester. The Liberty model gives each clock pin's insertion delay as its minimum and maximum clock tree path, which a chip clock tree can be balanced against.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 34 50

   * - Port
     - Minimum low time
     - Clears
   * - core_rst_n
     - 4 cfg_clk cycles (8 core_clk cycles), with both clocks running
     - all core_clk and cfg_clk logic, including the registers, bank roles, table parity and probe buffer
   * - fab_rst_n
     - 4 fab_clk cycles, with fab_clk running
     - the pass-through control stages

Both resets are active low. Assertion is asynchronous, and release passes a two-stage synchronizer in each clock domain inside the block, so the chip's reset controller needs no synchronizer of its own for the tile. The core side leaves reset on the second core_clk rising edge after core_rst_n rises, and the cfg side on the second cfg_clk rising edge after that. While a reset is low, every handshake output of its domain is 0. After core_rst_n the host must load the tables again before it sets RUN (interface note, section Clocks and resets).

Inside the block each reset port is bounded at 1.0 ns to its synchronizers, ignoring clock latency, and has no hold check. The Liberty model can't carry that bound, because its arcs include the clock latency, so the bound is held by the block's own sign-off and not by the chip's timing of the model.

Port budgets
------------

The block is closed against these port delays. They count from the mean arrival of the port's clock at the block's own port registers, not from the clock port, and the block's insertion delay lies between the two.

.. list-table::
   :header-rows: 1
   :widths: 32 14 18 18 18

   * - Ports
     - Clock
     - Input delay, max / min
     - Output delay, max / min
     - Edge
   * - step_in_*, probe_*
     - core_clk
     - 445 / 0 ps
     - 555 / 0 ps
     - west, east
   * - pt_in_*, pt_out_*
     - fab_clk
     - 500 / 0 ps
     - 500 / 0 ps
     - west, east
   * - s_axil_*, irq
     - cfg_clk
     - 1.0 ns / 0
     - 1.0 ns / 0
     - north
   * - scan_in[5:0], scan_out[5:0]
     - core_clk
     - 445 / 0 ps
     - 555 / 0 ps
     - south
   * - scan_in[6], scan_out[6]
     - cfg_clk
     - 1.0 ns / 0
     - 1.0 ns / 0
     - south
   * - scan_in[7], scan_out[7]
     - fab_clk
     - 500 / 0 ps
     - 500 / 0 ps
     - south
   * - every port in shift
     - its chain's clock at 10 ns
     - 3.0 ns / 0
     - 3.0 ns / 0
     -

Every input is assumed to be driven by BUFx4_ASAP7_75t_R, clocks included, and every output to drive 5 fF. In functional use scan_en and scan_mode are held at 0, and the scan ports carry nothing. A minimum delay of 0 means the block meets hold on an input that changes at the mean clock arrival of its registers.

At chip level the Liberty model stands for the block's side of each path, with the block's insertion delay inside its arcs. The chip times its paths against the model, and the budgets above serve to split a path between the chip and the tile and to check that split.

Outline and pins
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Quantity
     - Base
     - North
   * - Die
     - 297.054 x 149.580 um
     - 297.054 x 137.700 um
   * - Core, 1.08 um (four rows) inside the die on every side
     - 294.894 x 147.420 um
     - 294.894 x 135.540 um
   * - North pins, shape centre
     - y = 149.460 um
     - y = 137.580 um

The north revision gives up 44 rows (11.88 um) along the north edge. West, east and south pins keep their coordinates exactly, and none lies above the north revision's core top at y = 136.62 um. North pins keep their order and x coordinates and move south with the edge. The pin comparison (Pin comparison of the base and north revisions) lists every port in both revisions and is generated from both final databases once the north revision is built.

.. list-table::
   :header-rows: 1
   :widths: 12 54 10 10 14

   * - Edge
     - Ports
     - Count
     - Layer
     - Shape
   * - West
     - pt_in_data[255:0], pt_in_ctrl[19:0], step_in_data[63:0], step_in_valid, step_in_last, step_in_ready
     - 343
     - M4
     - 0.240 x 0.024 um
   * - East
     - pt_out_data[255:0], pt_out_ctrl[19:0], probe_data[63:0], probe_valid, probe_last, probe_ready
     - 343
     - M4
     - 0.240 x 0.024 um
   * - North
     - s_axil_* (114 ports), irq
     - 115
     - M5
     - 0.024 x 0.240 um
   * - South
     - core_clk, cfg_clk, fab_clk, core_rst_n, fab_rst_n, scan_en, scan_mode, scan_in[7:0], scan_out[7:0]
     - 23
     - M5
     - 0.024 x 0.240 um

Each pin lies on the die edge, reaches 0.24 um into the block and sits on a routing track. West and east pins all lie below y = 60 um, the pass-through in the lower part of that window and the streams above it. The north pins sit over the centre, between the north macros. On the south edge the clocks, resets and scan controls sit west of the centre, and each chain's scan_in and scan_out lie near the part of the floor that the chain covers. The abstract gives every position.

The eight scan chains are balanced within their clock: chains 0 to 5 on core_clk, chain 6 on cfg_clk and chain 7 on fab_clk. In R09 they held 2,503 flip-flops each on core_clk, 517 on cfg_clk and 552 on fab_clk. Every stage inverts the data, because the scan flip-flop has an inverted output only.

Power and routing layers
------------------------

The block has one supply, VDD and VSS. Its grid has followpin rails on M1 and M2 under every row and straps on M8 and M9 only, joined to the rails and to the SRAMs' M4 supply pins by via stacks.

- M8 straps run east-west, 0.064 um wide, at a pitch of 21.6 um, with VDD and VSS 1.08 um apart. They are cut where macros stand.
- M9 straps run north-south over the core's height, 0.4 um wide in VDD and VSS pairs 0.8 um apart, at a pitch of a quarter of the lane strip pitch.

The abstract gives both sets of straps as the VDD and VSS pins. The chip joins its grid to them on M8 and M9, and a chip strap that crosses the outline must coincide with a block strap of the same net. The specification's 3% static drop per rail covers the block and the chip grid together, because their drops add. R09 measured the block's own static drop at 1.09% (7.6 mV) at a workload power of 91.1 mW, so the chip grid has the rest up to the block's straps.

Signals route on M1 to M7 inside the block. M8 and M9 carry power only.

Keep-outs
---------

- The chip places no cell inside the outline and routes no wire over it on M1 to M7. The abstract obstructs those layers over the whole outline.
- The abstract leaves M8 and M9 open apart from the supply pins, so that the chip grid can land on the straps. The chip must place its own routing blockage for signals on M8 and M9 over the outline.
- Pins are reached from outside the outline on their own layer, M4 on the west and east edges and M5 on the north and south edges, so the chip must leave room on those layers along each edge that carries pins.
- In the base revision the strip belongs to the tile. In the north revision it belongs to the host-interface block, and the tile's north edge, with its pins, is 11.88 um further south.

Choosing a revision
-------------------

The base revision is the one to use unless the chip's owner approves the host-interface block's larger outline. With that approval the north revision replaces it. Both have the same ports, function, clocks, port budgets and sign-off targets, and the same pin coordinates except on the north edge.

The north revision's macros, pass-through stages and clock tree are placed anew. Its cells will fill about 55.5% of the area left free of macros and halos, against 49.1% in the base (R09). Its timing, insertion delays, power grid strap positions and views are its own, and each revision's views must be read with that revision only.

Views
-----

The views are written from each revision's final database by ``make views``, one OpenROAD session for each corner, and each is read back once by a tool.

.. list-table::
   :header-rows: 1
   :widths: 16 30 22 32

   * - View
     - Files
     - Corners and modes
     - Read back by
   * - GDS
     - ``kokopu_srs.gds``
     -
     - KLayout, for one top cell over the die and a layout for every cell used
   * - Abstract
     - ``kokopu_srs.lef``
     -
     - OpenROAD, for the outline, every signal pin shape, supply pins on M8 and M9 only and obstructions on M1 to M7
   * - Timing model
     - ``kokopu_srs_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - SS (0.63 V, 100 C), TT (0.7 V, 25 C), FF (0.77 V, 0 C), func
     - OpenSTA, for port timing equal to the block's own
   * - Netlist
     - ``kokopu_srs.v``
     -
     - OpenSTA, with the SPEF and each SDC
   * - Parasitics
     - ``kokopu_srs_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - one extraction for all corners
     - OpenSTA, for every loaded net annotated
   * - Constraints
     - ``kokopu_srs_func.sdc``, ``kokopu_srs_shift.sdc``
     - func and shift
     - OpenSTA, for the worst setup and hold slack of the database

ASAP7 has one set of extraction rules, so the three SPEF files hold the same extraction. The netlist leaves out taps, fill and decap cells.

The SDC files are the sign-off constraints of each mode as OpenSTA read them, written back out after the port budgets were placed against the layout's own clock tree at SS. They are plain SDC and need no script of the block's. Their port delays name the block's port registers as reference pins, so they are read with the block's netlist and SPEF for flat timing, not with the abstract.

Each timing model was written in a session with that corner alone, because with several corners loaded the fast model takes the slow clock-to-output. The models were written without the port driving cells, because the writer counts the clock port's driver into every arc. The chip supplies its own drivers and loads. Without derates, the models reproduce the block's own port timing: R09's final database gave setup and hold requirements at the inputs equal to the block's within 0.01 ps, and clock-to-output delays within 0.5 ps, at every corner.

Two properties of the model must be allowed for at chip level.

- The model carries no OCV. The writer sets the derates aside, and the chip's 5% derate scales the model's delay arcs but not its setup and hold values. The model therefore reads better than the block's own timing at inputs.
- Each output has one clock-to-output arc, taken from its latest path, which also serves as its earliest. Where an output has a much faster path, the model hides a hold miss at chip level. pt_out_ctrl is the largest case. Its latest path starts at the fab_clk reset synchronizer and passes the gating that clears it, while its earliest comes straight from its own register. The AXI4-Lite handshake outputs and step_in_ready are gated the same way.

.. list-table:: Model against the block with 5% OCV on R09's final database, largest difference in the model's favour
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Ports
     - Setup, SS
     - Hold, SS
     - Setup, FF
     - Hold, FF
   * - step_in_*
     - 38.6 ps
     - 128.0 ps
     - 22.6 ps
     - 55.3 ps
   * - probe_*
     - 38.8 ps
     - 157.0 ps
     - 22.9 ps
     - 87.1 ps
   * - pt_in_*
     - 18.2 ps
     - 18.3 ps
     - 10.6 ps
     - 10.8 ps
   * - pt_out_*
     - 0.5 ps
     - 281.1 ps
     - 0.5 ps
     - 160.7 ps
   * - s_axil_*
     - 35.3 ps
     - 212.3 ps
     - 20.2 ps
     - 126.8 ps
   * - irq
     - 0.2 ps
     - 180.4 ps
     - 0.2 ps
     - 110.4 ps

We therefore use the models for chip setup with these margins, and time hold across the block boundary flat, from the netlist, SPEF and SDC views. Every run of the views prints these figures for each corner.

Release 1.1
-----------

Release 1.1 adds the step deadline of the interface note (sections Step deadline and Changes from release 1.0) as an ECO on both revisions' 1.0 layouts. Nothing at the block's boundary changes. Ports, pin shapes and order, outlines, clocks, port budgets, power pins and keep-outs are those of release 1.0, and the 1.1 views of a revision replace its 1.0 views one for one. The changes are for software and for the interrupt controller.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Effect
   * - ID
     - Reads 0x53525302, so software can tell release 1.1 from release 1.0 (0x53525301).
   * - DEADLINE (0x0038)
     - The budget of one step in core_clk cycles, counted from the step's last beat to its commit. 0, the reset value, turns the check off.
   * - STATUS bit 6, OVERRUN
     - Set by the commit of a step that overran. Sticky, cleared by writing 1.
   * - IRQ_ENABLE bit 6
     - Lets OVERRUN raise irq, which stays one level output on cfg_clk.
   * - Frame header bit 51
     - Set in the frame of a step that overran. It reads 0 while DEADLINE is 0.

Software written for release 1.0 runs unchanged on release 1.1, because DEADLINE resets to 0.

Release 2.0
-----------

Release 2.0 is a new layout of release 1.1's design in both outlines, with four repairs of the run control and the status bits that the interface note lists (section Changes from release 1.0). Its ID (0x53525302), ports, pin shapes and coordinates, outlines, clocks, port budgets, power pins and keep-outs are release 1.1's, so it drops into a 1.1 floorplan without change. The GDS, netlist, SPEF, Liberty and LEF views are new, since every cell and wire was placed and routed again, and the Liberty arcs and the clock insertion delays of the views move by a few picoseconds against 1.1's. The chip's timing must therefore be run again on the 2.0 views.

Spare cells and metal-only changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each revision carries 100 groups of spare cells, 1,200 cells in all, for a later change in metal alone (M1 to M7, with the base layers unchanged). A group holds two scan flops (SDFHx1), two NAND2, two NOR2, one AOI22, one OAI22, one XOR2, two inverters and one buffer, with every input tied low by a tie cell of its own and every output free. 91 groups stand on a grid of about 22 um over the core, and 9 more beside the sequencer, the host registers, the step input and the probe, where release 1.1's change landed. Every register of the block lies within 30 um of a complete group.

The spare flops hang on ungated leaves of the core_clk tree, or of the cfg_clk tree near the host registers, so a flop used by a change is clocked without new clock wiring. They are on no scan chain, and the chains and their lengths are those of the block's scan description. A metal-only change:

- cuts a spare cell's inputs from its tie net and wires them, and its output, to the nets of the change;
- can neither resize nor swap a cell, so it lives with the block's timing margin, at least +10 ps of setup at SS and +5 ps of hold at FF as released;
- needs a new sign-off of the block, its views and the chip's timing, like any release.

Cells are named ``spare_gNNN_ROLE``, and the spare list (``spares.txt`` in each revision's build folder, written by the base's placement and delivered with the views) gives each group, its cells and each flop's clock. The spare-cell check of the block's sign-off holds the ties, the free outputs, the clocks and the distance from every register to a group.

Estimates
---------

The SRAMs have a typical Liberty view only, and the GDS holds them as empty cells because the kit has no layout for them. These figures rest on that view and are estimates:

- the block's internal setup at SS and hold at FF on every path into or out of a macro, which carries a 10% derate on the macro arcs
- hold at the SRAM inputs
- power and static IR drop, which count each SRAM at its stated power

The port arcs of the timing model are not among them, because every SRAM sits behind registers on both sides and no port path passes through a macro.
