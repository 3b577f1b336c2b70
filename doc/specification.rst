Kokopu-SRS specification
========================

Kokopu-SRS is the switch-resolution solver tile of a real-time power-electronics simulator. The chip carries eight tiles, and each simulates one converter subcircuit for hardware-in-the-loop test. Every simulation step the tile solves the nodal equations of its circuit with diodes and IGBTs held as two-region piecewise-linear devices, re-evaluates every device's region from the solution, and repeats until the region pattern stops changing or the iteration cap is reached. It keeps the inverse Z of the 32-node conductance matrix in FP32, and a device that changes region costs one rank-one update of Z instead of a refactorization.

The tile is one flat level, ``kokopu_srs``, in ASAP7 at 900 MHz, with 16 SRAM macros. The ports, registers, tables and frames are in the interface note (Kokopu-SRS interface). This document gives the function, the arithmetic, the pipeline and its budgets, the memories, the clocks and resets, the modes, the floorplan and the timing budgets.

Circuit model
-------------

Nodes are numbered 1 to 32, and node 0 is ground. Node n is row and column n - 1 of the matrices, and x, s and w below are indexed the same way. A term on ground drops out.

- A device (diode or IGBT) between anode a and cathode k is, in region R, a conductance g_R in parallel with a current source j_R from cathode to anode, so that its current from anode to cathode is g_R v - j_R with v = x(a) - x(k). The on region has g_on and j_on = g_on v_f, and the off region g_off and j_off = 0.
- A diode goes on when v > v_f, and off otherwise. An IGBT does the same while its gate command is 1, and is off while it is 0.
- An inductor or capacitor is a trapezoidal companion model, a conductance G in parallel with a history source J, both from p to n. Its branch current is i = G v + J with v = x(p) - x(n). The next history is J' = 2 G v + J for an inductor and J' = -(2 G v + J) for a capacitor.
- The host forms the conductance matrix of all companions, all sources' internal conductances and every device in its stored region, and loads its inverse Z. Z is symmetric.

Solver arithmetic
-----------------

Every operation is an IEEE-754 binary32 operation, correctly rounded to nearest even, with these fixed treatments. The reference model and the RTL follow them bit for bit.

1. A subnormal input, of a comparison too, is taken as a zero of the same sign.
2. The exact result is rounded to a 24-bit significand with an unbounded exponent. A rounded magnitude below 2^-126 gives a zero with the sign of the exact result, and one of 2^128 or more gives an infinity of that sign.
3. An exact zero sum is +0 unless both addends are -0. For a fused multiply-add the addends are the exact product and c. A product of a zero and a finite number is a zero with the XOR of the signs.
4. A NaN input, inf times 0, inf - inf, 0/0 and inf/inf give the canonical NaN 0x7FC00000, and every NaN result is exactly that word. Infinities otherwise behave as in IEEE-754.
5. a > b is false when either is a NaN, and -0 equals +0.

The operations are fma(a, b, c) = round(a b + c), add(a, b) = round(a + b), mul(a, b) = fma(a, b, -0) and div(a, b) = round(a / b). neg(a) flips the sign bit. X(0) and W(0) are +0, and X(n) = x[n - 1] for other nodes.

Source build. Before a step, with J from the element table of the current parity and the committed region pattern:

1. s[i] = +0 for every i.
2. For each model m from 0 to 63: s at p gets add(s, neg(J_m)), then s at n gets add(s, J_m), each only for a node other than 0.
3. For each device d from 0 to 63 that is on: j = mul(g_on, v_f), then s at a gets add(s, j) and s at k gets add(s, neg(j)), each only for a node other than 0.

Packet. Each source i in packet order with SOURCE_NODE[i] = n between 1 and 32 gives s[n - 1] = add(s[n - 1], source). The gate register takes beat 0.

Solve. For every row r, acc = -0, then acc = fma(Z[r][c], s[c], acc) for c from 0 to 31 in order, and x[r] = acc.

Evaluation. For every device d, with R its region in the pattern:

- v = add(X(a), neg(X(k)))
- on' = (diode, or gate bit d = 1) and v > v_f
- current = fma(g_R, v, neg(j_R)), with j_on = mul(g_on, v_f) and j_off = +0

The devices whose on' differs from their region have changed.

Update. For every changed device d, in increasing d, with Z the latest bank:

1. dg = add(g_new, neg(g_old)), the conductance of the new region less that of the old.
2. w[r] = add(Zc(a)[r], neg(Zc(k)[r])) for every r, where Zc(n) is column n - 1 of Z and Zc(0) is +0.
3. wd = add(W(a), neg(W(k))) and denom = fma(dg, wd, 1.0).
4. ILL_COND is raised when not (|denom| >= DENOM_MIN), which includes a NaN.
5. kk = div(dg, denom).
6. b[c] = mul(neg(kk), w[c]) for every c.
7. Z'[r][c] = fma(b[c], w[r], Z[r][c]) for every r and c, written into the next bank.
8. dj = j_on when d turns on and neg(j_on) when it turns off. s at a gets add(s, dj) and s at k gets add(s, neg(dj)), each only for a node other than 0.
9. The region of d in the pattern takes its new value, and UPDATE_COUNT and the step's U go up by one.

Step. A step runs solve and evaluation with I = 1. While changes are found and I is below the cap, it applies the updates of all changed devices, runs solve and evaluation again and adds one to I. When no change is found the step has converged. When changes are found at I equal to the cap, they are not applied and the non-convergence flag is set. In both cases the step commits: the bank holding the latest Z becomes the committed bank, the pattern is committed with it, the frame is written from the last evaluation, and STEP_COUNT goes up by one.

History update. At commit, for every model m with the last solution: v = add(X(p), neg(X(n))), G2 = mul(2, G), and J' = fma(G2, v, J) for an inductor or fma(neg(G2), v, neg(J)) for a capacitor. Both words of each model go to the other element table, and the parity changes. The source build for the next step follows.

Accuracy
--------

The rank-one update loses accuracy in FP32 when a device's conductances are far apart, because the denominator 1 + dg (w_a - w_k) then cancels. The reference model keeps a double-precision shadow of Z, updated with the same sequence of updates in float64, and reports the relative error of the FP32 Z against it after every update.

The tile is specified for g_on / g_off of at most 1e4 per device. Within that range one commutation adds at most 1e-3 relative error (largest element error over the largest element of Z). The figures come from the model study in the accuracy note (Kokopu-SRS accuracy study), where one commutation stays within 1e-3 up to a ratio of 3.2e4 and adds 3.3e-2 at 1e6. Beyond the specified range the denominator check is the only warning. DENOM_MIN resets to 1e-6, which flags only ratios of about 3e7 and more, so a host that runs near the range limit should set it to about 1e-4.

Errors accumulate. A computed Z is the exact inverse of a conductance matrix carrying the rounding error so far, and every later update keeps that error and adds its own. The host must therefore refresh Z within a bounded number of updates, and UPDATE_LIMIT counts them for it. In the long switching run of the accuracy study the accumulated error stays below 5e-3 over 100,000 updates at a ratio of 1e4, so the recommended UPDATE_LIMIT is 100,000. UPDATE_LIMIT resets to its largest value, which never fires, because the right limit depends on the circuit. The host refreshes Z only while the solver is stopped, because a step can keep all three banks busy.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 26 22 30

   * - Unit
     - Module
     - Macros
     - Task
   * - Solve lanes (LANES = 4)
     - ``srs_lane`` with ``srs_fma``
     - 3 x fakeram7_256x32 each
     - x = Z s for 8 interleaved rows, w and Z' in update passes
   * - Vector network
     - ``srs_vector_net``
     -
     - Broadcast of s[c] or b[c], gather of x and w
   * - Device evaluator
     - ``srs_device_eval``
     - fakeram7_64x256
     - Two devices a cycle, region decision, region load and write-back, and the probe currents after commit
   * - Element unit
     - ``srs_element``
     - 2 x fakeram7_128x64
     - History update and the s build
   * - Probe buffer
     - ``srs_probe``
     - fakeram_256x64
     - Frame FIFO with reservation
   * - Step sequencer
     - ``srs_sequencer`` with ``srs_fp_div``
     -
     - Iterations, bank roles, cap, flags, counters, run control
   * - Step input
     - ``srs_step_in`` with ``srs_fp_add``
     -
     - Framing, source adds with the interlock
   * - Host interface
     - ``srs_axil``, ``srs_regs``, ``srs_table_port``
     -
     - AXI4-Lite, registers, table access
   * - Pass-through
     - ``srs_pass_through``
     -
     - Two fab_clk register stages of 276 bits
   * - Clock gates, reset synchronizers
     - ``srs_clock_gate``, ``srs_reset_sync``
     -
     - ICGx1 and DFFASRHQNx1 wrappers

LANES is the sizing parameter. The RTL builds at 2 and 4 (three lanes do not divide 32 rows). At LANES = 4 lane l owns rows 8l to 8l + 7, and bank address 8c + (r mod 8) holds Z[r][c], so a pass reads each bank in address order. At LANES = 2 each bank is two macros deep and the accumulate loop is 16 stages.

Every macro sits behind a wrapper (``srs_sram_*``) whose inputs come from registers and whose outputs are registered before any logic. The unit-port read latency is three cycles, because the wrapper registers the request, the macro reads on the next edge and the wrapper registers its output on the edge after. A host write into a word wider than 32 bits is a read-modify-write through a staging register in the wrapper, because no macro has a write mask. We model all four macro types ourselves (``tb/models``), because two of them ship no model and the kit's models of the other two OR the write data into the old word.

Clock gates (``srs_clock_gate``) stop each lane's multiply-add and bank logic outside passes, the evaluator outside evaluations, and the element unit outside its update. Each enable covers every user of the logic behind it, host table accesses included, comes from an ungated register, and is forced to 1 while the unit's reset is asserted, so a synchronous reset always reaches the gated registers.

Step pipeline and latency budget
--------------------------------

A step follows the specification's order of operations with this schedule at LANES = 4. The broadcast sends s[c] in order of c, each value held for the eight rows of a lane, so a solve pass takes 1024 / LANES = 256 cycles. Each lane returns its rows of x on its own gather port, and the evaluator reads one device word (two records) a cycle.

.. list-table:: Planned step latency, LANES = 4
   :header-rows: 1
   :widths: 60 20

   * - Phase
     - Cycles
   * - Last beat's two source adds (interlocked adder, 4 cycles each)
     - 9
   * - Broadcast to the lanes (hub and lane input registers)
     - 2
   * - Solve pass
     - 256
   * - Multiply-add drain
     - 8
   * - Gather of x
     - 2
   * - Evaluation, 32 words and pipeline
     - 42
   * - Region decision, commit, probe header
     - 6
   * - Quiet step, planned
     - 325
   * - Quiet step, bound
     - 340

An update pass reads the two columns of w (16 reads), subtracts them (8 results through the lane's adder), gathers w, forms the denominator and the quotient (an FMA and the divider, about 25 cycles), starts b, broadcasts it and runs the 256-cycle update with its drain. A re-solve is a solve pass, drain, gather and evaluation. We plan both below 320 cycles and hold them to at most 330, with the bench measuring every step (interface note, section Latency). At commit 526ff58 the workload run measured 324 cycles for its longest quiet step and 321 cycles for its largest pass. The bench holds every measured step of every run to the bound. The tightest case is a quiet step with all sixteen sources on one node, where the interlock holds each beat until the add before it has finished, and a copy of the bench that printed every step's latency measured it at 338 cycles, 2 cycles inside the bound.

The accumulate loop through ``srs_fma`` is exactly 32 / LANES stages, because each lane interleaves its rows and each row's partial sum comes back every 32 / LANES cycles. Neither this loop nor the step bound can take an added stage, so every other path is pipelined around them.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 20 8 54

   * - Use
     - Macro
     - Count
     - Organization
   * - Lane banks
     - fakeram7_256x32
     - 12
     - One FP32 element a word, three banks a lane. Lane l, bank j holds Z[r][c] of the lane's rows at address 8c + (r mod 8). The roles committed (C) and working (W0, W1) rotate: the first update of a step reads C and writes W0, the next reads W0 and writes W1, and so on. At commit the bank with the latest Z becomes C.
   * - Device table
     - fakeram7_64x256
     - 1
     - Devices 2i and 2i + 1 in word i (i = 0 to 31). Words 32 to 63 are host memory. Read-only while the solver runs, except for the region write-back before IDLE.
   * - Element tables
     - fakeram7_128x64
     - 2
     - Model m in words 2m and 2m + 1. A step reads the table of the current parity and writes the other.
   * - Probe buffer
     - fakeram_256x64
     - 1
     - FIFO of frames. A frame of the largest size (49 beats) is reserved before a packet is taken, so five frames fit.

The macros' Liberty is typical only, so every macro arc carries a 10% derate in the constraints, and every figure that rests on it is an estimate. A clock-to-output of 218 ps becomes 240 ps, which is why a register follows every macro output before any logic. The macros need about 50 ps of hold on their inputs at every corner.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 12 34 24

   * - Clock
     - Source
     - Period
     - Relation
     - Uncertainty, setup / hold
   * - core_clk
     - port core_clk
     - 1.111 ns
     -
     - 33 / 8 ps
   * - cfg_clk
     - port cfg_clk
     - 2.222 ns
     - core_clk divided by two in the chip clock unit, rising edges aligned at the ports
     - 33 / 8 ps
   * - fab_clk
     - port fab_clk
     - 1.000 ns
     - asynchronous to both
     - 30 / 8 ps

In the shift mode all three run at 10 ns. cfg_clk is an input so that the host and every tile take the same divided phase from the chip clock unit. Inside the tile cfg_clk and core_clk are one synchronous pair, and their trees are balanced against each other as well as within each. On the routed database, with extracted parasitics, the mean clock arrivals at the registers of the two clocks must differ by at most 10 ps at every corner. Registers on cfg_clk hold the host interface (``srs_axil``, ``srs_regs``), and their paths to and from core_clk registers are ordinary synchronous paths of one core_clk period. The status events that the core sends to the registers last two core_clk cycles, so exactly one cfg_clk edge takes each. The pass-through is the only logic on fab_clk.

Reset assertion is asynchronous and release is synchronous (``srs_reset_sync``, two DFFASRHQNx1 cells outside the scan chains, bypassed by scan_mode). Every other register resets synchronously, because no ASAP7 scan flip-flop has an asynchronous reset. The cfg side's synchronizer takes the core side's synchronized reset, so the core side always leaves reset first. The minimum lengths (interface note, section Clocks and resets) cover the synchronizers' asynchronous assertion, one edge of each clock with every gate forced open, and a margin of two cycles of the slowest clock.

Modes and test
--------------

The modes are ``func`` and ``shift``. Scan is full, with eight chains: chains 0 to 5 on core_clk, chain 6 on cfg_clk and chain 7 on fab_clk, so no chain mixes clocks. scan_en selects the shift path of every scan flip-flop and opens every clock gate through its test enable. scan_mode is 1 in the shift mode and bypasses the reset synchronizers, whose own flip-flops stay out of the chains. The flow replaces every flip-flop but the synchronizers' with SDFHx1 after synthesis and stitches the chains by location after placement. The refit takes the base's chains unchanged (section Refit floorplan). SDFHx1 has only an inverted output, so a chain inverts its data at every stage, which the scan shift simulation accounts for.

Floorplan
---------

The floor follows the data flow from west to east: step input and the element tables in the west, the lanes on either side of the centre, the device table and the vector network in the centre, and the probe buffer in the east. The pass-through crosses the south half from a register column at the west edge to one at the east edge.

The outline is a rectangle of 2:1, long side east-west. It was sized from the first routed netlist, so that standard cells fill 50% of the core area left free of macros and their 1 um halos, and it is now fixed: die 297.054 x 149.580 um (44,433 um2) with the core 1.08 um inside it on every side (294.894 x 147.420 um). A netlist change no longer moves the die, and the floorplan check fails on any other outline. We define that utilization as placed standard-cell area, taps and buffers included and fill excluded, over core area less macro and halo area, and ``flow/check_floorplan.tcl`` measures it. The derivation that gave the outline added 12% to the scan netlist's cell area for taps (2%), port buffers and placement repair (2%), hold buffers on the 988 SRAM inputs (4.5%), the clock tree (1%) and timing repair (2.5%).

.. list-table:: Derivation of the outline at commit 43a66ea
   :header-rows: 1
   :widths: 60 40

   * - Quantity
     - Value
   * - Standard cells after the scan swap
     - 15,699 um2
   * - Core
     - 295.92 x 147.96 um
   * - Macros with their halos
     - 8,589 um2 (macros alone 7,194 um2)
   * - Area left free of macros and halos
     - 35,195 um2
   * - Utilization of the free area, scan netlist
     - 44.6%
   * - North strip for the refit, a tenth of the free area
     - 11.89 um

That derivation gave a core of 295.92 x 147.96 um. The first routed database (R09) was built on a later netlist, with a core of 294.894 x 147.420 um from the same rule, and the outline was fixed there. Its 34,850 um2 free of macros and halos also fixes the refit's strip: a tenth of it over the core width is 11.82 um, rounded up to 44 rows (11.88 um).

Size
~~~~

The design is about 120,000 cells at LANES = 4 (119,687 at synthesis on the fixed RTL), against the 50,000 that the plan expected. Most of them are in the four lanes' FP32 multiply-adds. Two lanes would save 13% of the cells (106,625 against 122,320 at the first synthesis, R01) and halve the solve rate, and the step bound would then be missed, so four lanes are kept. Nothing was padded or left out to move the count.

Placement
~~~~~~~~~

- The element tables stand stacked in the northwest corner and the probe buffer in the northeast corner, flush with the core edges.
- Each lane is a strip of up to 34 um. Its two north banks stand FN and N on either side of a 6 um pin channel, and its south bank stands under the FN bank with its pins on the same channel line. The lane's registers and the hold buffers of the SRAM inputs sit in that channel, with the multiply-add below it in the middle band.
- The device table stands on the south edge in the centre, with the vector network hub and the sequencer above it in the middle band.
- Macros stand in orientations N and FN only, because every fakeram pin is on one vertical M4 edge, which must face a logic channel.
- West and east pins lie below y = 60 um, clear of the corner macros in both revisions, with the pass-through pins in the lower part of that window and the stream pins above them. The AXI4-Lite pins and irq are on the north edge, and clocks, resets and scan on the south edge.
- Signals route on M1 to M7. Power uses the M1 and M2 rails and straps on M8 and M9 only, with via stacks down to the rails and to the macros' M4 pins.

Refit floorplan
~~~~~~~~~~~~~~~

The north revision (``kokopu_srs_north``) gives a strip along the north edge to the host-interface block above it. The strip depth was fixed at RTL freeze: a tenth of the base's 34,850 um2 free of macros and halos, over the core width of 294.894 um, is 11.82 um, rounded up to 44 rows of 0.27 um, so the strip is 11.88 um deep.

.. list-table:: Outlines of the two revisions
   :header-rows: 1

   * - Figure
     - Base
     - North
   * - Die
     - 297.054 x 149.580 um (44,433 um2)
     - 297.054 x 137.700 um (40,904 um2)
   * - Core
     - 294.894 x 147.420 um
     - 294.894 x 135.540 um
   * - Free of macros and halos
     - 34,849 um2
     - 31,346 um2
   * - Utilization target of the own check
     - 50% plus or minus 2.5 points
     - 55.5% plus or minus 2.5 points

The refit is built from the base's synthesized netlist with the same clocks, constraints and limits, by the same scripts with ``REVISION = north``. The floorplan places macros, pass-through columns and the clock tree anew.

- Every macro keeps its x position and orientation. The macros along the north edge (the north lane banks, the element tables and the probe buffer) move 11.904 um south, which is the strip snapped to the macro grid. The device table and the south lane banks stay where they are.
- The middle band between the north and south lane banks narrows by the same amount, from about 63 um to about 51 um. The band holds the multiply-adds and the vector network's broadcast, and the hold buffers of the SRAM inputs sit in the lane channels, which keep their width. The refit's placement (R10N) was legal, with a worst setup slack of -42.5 ps on ideal clocks against -55.7 ps for the base (R10), so the narrower band did not crowd the broadcast.
- The pass-through columns reach up to half the core height, so they are 4.0 um wide instead of 3.0 um.
- West, east and south pins keep their coordinates. West and east pins lie below y = 60 um in both revisions, so none is in the strip. North pins keep their x positions and order, and move south with the edge by exactly 11.88 um.
- The scan chains keep the base's order and membership, because the refit's netlist must equal the base's (the frozen logic of its sign-off configuration). The stitch reads them from the base's placed database instead of choosing flops by the refit's own locations, so a chain's wires are as long as the moved flops make them and hold repair covers the difference. R12N, stitched by its own locations, differed from the base in 14,936 scan inputs.
- The clock tree is built anew. A register that the tree builder leaves on a branch net, as one flop was in R12N (clock pin slew 77.1 ps at TT on a branch whose buffers span 77 um), moves to the nearest leaf below that branch.
- On the base's cell area of 17,123 um2 (R09), the refit comes to 54.6% of its free area. The specification's figure of about 55.5% assumes a base at exactly 50%, so the refit's own utilization check aims at 55.5% with the band of the base.

Timing budgets
--------------

A core_clk stage has 1,111 ps, less 33 ps of uncertainty, about 60 ps for the clock-to-output and setup of the scan flip-flop, and 5% OCV on clock and data, which leaves about 950 ps of logic and wire. Placed timing at SS, with scan flip-flops, clock gates, OCV, uncertainty and the SRAM derate in, must come within 5% of the period (-56 ps) before routing starts.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Interface
     - Input delay
     - Output delay
     - Clock
   * - step_in_*, probe_*
     - 445 ps
     - 555 ps
     - core_clk
   * - pt_in_*, pt_out_*
     - 500 ps
     - 500 ps
     - fab_clk
   * - s_axil_*, irq
     - 1.0 ns
     - 1.0 ns
     - cfg_clk
   * - every port in shift
     - 3.0 ns
     - 3.0 ns
     - its clock at 10 ns

Port delays count from the mean clock arrival at the port registers. Every input is driven by BUFx4_ASAP7_75t_R, clocks included, and every output drives 5 fF. The reset inputs are bounded by a set_max_delay of 1.0 ns up to the reset synchronizers. From each reset port through its synchronizer's asynchronous set to the handshake outputs of its domain, the bound is one period of that domain's clock less the output delay above (interface note, section Clocks and resets). OpenSTA times that arc only with preset and clear arcs enabled, so ``flow/check_reset_outputs.tcl`` times these paths on the final layout at SS, TT and FF. SLVT cells are kept to at most 28% of all cells, with LVT as the base flavour. Synthesis and the repairs map LVT and SLVT only. RVT cells stand only as the tap cells and, after the last routing, where the balance stage finds a hold path below zero at FF: the path's cells from its launching register on, the capturing register aside, then take RVT twins of the same footprint, which leave every wire as it is.

Power
-----

Static IR drop must stay within 3% of the supply on each rail at the typical corner, with each SRAM counted at 2.5 mW (40 mW for the 16 macros). The grid has M1 and M2 followpin rails and M8 and M9 straps, joined by via stacks, and each macro's M4 supply pins are reached by a macro grid.

Release 1.1: the step deadline ECO
----------------------------------

Release 1.1 adds the step deadline of the interface note (section Step deadline) to the signed-off layouts of release 1.0. Ports, clocks, macros, modes, latency and the outlines stay as they are, and the quiet step stays within 340 cycles (the bench measures 324).

The RTL change sits in four units. The step input unit flags the edge that takes the last beat of a well-framed packet. The sequencer counts from that edge in a 17-bit saturating counter, compares the count with DEADLINE in the commit cycle, and passes the outcome on as a fourth commit flag and as a fifth core event. The probe unit writes the flag into header bit 51, and the register unit holds DEADLINE, the sticky OVERRUN bit and its interrupt enable, and reads them back. At synthesis the change comes to 507 cells, 41 registers and 466 gates.

We make the change as an ECO on each revision's 1.0 final database, not as a new run of the flow, because the chip's floorplan, pins and views of 1.0 are already with integration. The patched RTL, model and bench are a patch (``eco/overrun/overrun.patch``) that make applies to a copy, so rtl/, tb/ and model/ still build release 1.0. The ECO stage works as follows.

- The patched RTL is synthesized by the flow's own synthesis script. Synthesis maps each unit afresh once any of its logic changes, so the two netlists differ in structure far beyond the change. The changed register, clock gate and macro inputs and output ports are therefore found by function. Both netlists are simulated on the same 8,192 patterns, and an input whose new cone reads a new register but simulates equal is settled by a SAT proof. The new cone of each changed input is copied cell by cell, except where an old net has the same function (same patterns and a SAT proof), which is then taken from the database.
- Cells that only the old cones used are removed. An old net that now feeds three or more new cells gives them a buffer of their own, so that the 1.0 net gains one load. The buffer stands at the mean location of its loads.
- New cells start at the mean location of their placed neighbours and are legalized with every 1.0 cell locked. The fill and decap cells under them are removed, and the gaps beside them are filled again.
- Each new register is a scan flop. It takes the clock net of the nearest 1.0 register whose clock comes from the same port through buffers alone: ungated core_clk for the sequencer, probe and event registers, and cfg_clk for the host registers. The stage stops if a new register's clock passes a clock gate. The new registers join the chains after 1.0 registers of their own clock named in ``eco/overrun/scan_insertion.txt``, which the base's ECO chose by location and the refit applies unchanged, so both revisions keep one logic. Since the list names registers and not places, each new register takes the scan enable leaf of the nearest 1.0 scan register whose enable comes from the same port with the same polarity, and a new register more than 20 um from the 1.0 cell that drives its scan data gets a buffer beside that cell, whose new net the repair may buffer.
- Only new nets are repaired, with buffers and delay cells. Every 1.0 cell and net is held, and the stage stops if a 1.0 cell changed.
- The plan was to route again only the nets whose pins changed (``ECO_ROUTE=changed``). A scratch session from the edited DEF holds every other net as special wiring, router's patches included, and routes the changed nets. Held nets with metal over a new cell on a layer that the cell uses are routed again too, as are held nets that the router's violations name and those within 0.2 um of them. The routes are copied into the edited database, which the router's checker then checks, because the router does not judge a held net's convex corners and line ends against its new wires (corner spacing and end-of-line keep-out). A marker at a routed net becomes a keep-out for the later rounds, a slab of 4 nm along the held shape's side of the marker; on M2, where such a slab can close a pin's access, the held net is routed again instead. The next round routes again only the nets that the markers name, on the spliced database. This fourth attempt at an incremental route did not converge in R16 (record R16). A fifth, in R17, routed the changed nets in the edited database itself with every other net keeping its wires, and removed the wires of each net whose pin the router found without an access point (the router's DRT-1231), as the tool notes advise; five tries stopped at five different 1.0 pins in the first three iterations (record R17). So the stage takes its fallback (``ECO_ROUTE=full``, the default): every signal net of the edited database is routed again with the route stage's settings, as release 1.0's ECO stage does. Cells, fill and supply wires stay as the edit left them, and the nets_rerouted goal below stays open.
- The balance stage of release 1.0 then runs over all paths, because the new loads on clock leaves move the clock at untouched registers. No 1.0 cell changes except by a swap to a twin of the same footprint.

Each ECO has its own sign-off configuration with the locked limits, a frozen table whose start is that revision's 1.0 final database (ports, pin order, outline and placement kept), and goals on the change's size. No cell may move. An ECO of 507 cells adds at most twice as many (1,014, the repair's buffers included), removes at most as many (507), and routes at most four times as many nets again (2,028), since each new cell joins about two nets and the routing releases some neighbours. With the full reroute every signal net counts, so that goal is listed in ``signoff/pending`` with its figure. The refit's ECO keeps ports, logic and pin order against the base's ECO database, checked by a third configuration that runs the frozen check alone.

One ``make signoff`` from a clean checkout builds release 1.1: both revisions' 1.0 stages side by side, a SHA-256 comparison of their final databases with release 1.0's (a revision that differs is signed off again at 1.0), both ECOs, their sign-off runs and the project's own checks, and the comparison of the two ECO databases. Two detailed routes, or a detailed route and a whole sign-off run, do not fit in the machine's memory together (25 to 35 GB for a route at 14 threads), so each detailed route and each whole sign-off run takes one lock in turn. Everything else, global routing, repair, extraction, the views, reports and own checks, runs outside it, beside the other revision's route or its own sign-off run. The run should end within about six hours on a machine of 15 cores and 47 GB.

Release 2.0: a base-layer respin with spare cells
-------------------------------------------------

Release 2.0 is a new implementation of both revisions from release 1.1's patched sources with four repairs of the run control and the status bits (ID 0x53525302), with spare cells for metal-only changes and a timing margin that such changes can live with. It is a drop-in for 1.1 at the chip level: every port, pin shape and pin coordinate, both outlines, the clocks, modes, targets and cycle latencies stay as they are. Only the base layers and their wiring are new. The repairs are a second patch (``eco/ports/ports.patch``, with the bench's tests of them in ``eco/ports/bench.patch``) applied after 1.1's in a copy of the sources of its own (``build/v2``). rtl/, tb/, the bench cases and the 1.1 patch do not change, and releases 1.0 and 1.1 still rebuild as released (``make signoff-1.0``, ``make signoff-1.1``), with the behaviour that the interface note's section Changes from release 1.0 lists.

The patched sources are synthesized by the 1.0 synthesis script and taken through the 1.0 flow's stages. 2.0's changes live in scripts of their own or behind make variables that only the 2.0 targets set, so 1.0's stage keys stay release 1.0's, and ``make signoff`` checks every input of those keys against its checksum at release 1.0 before it starts:

- placement by ``flow/place_v2.tcl``, which is the 1.0 placement with the spare cells inserted after the scan stitch;
- the tree, route and ECO stages of release 1.0 run under larger repair margins (``flow/margins_v2.tcl``, table below);
- a repair stage of its own after the ECO stage's full reroute (``flow/eco_repair.sh``), which routes again only the nets that it changes;
- a balance stage of its own (``flow/balance_v2.tcl``) with the 2.0 margins as targets.

Spare cells
~~~~~~~~~~~

A group holds 12 spare cells and one tie cell:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Connection
   * - SDFHx1
     - 2
     - CLK on an ungated core_clk leaf, or cfg_clk where at least four cfg_clk registers lie within 30 um of the group; D, SI and SE tied low; QN free
   * - NAND2x1, NOR2x1, INVx2
     - 2 each
     - inputs tied low, output free
   * - AOI22x1, OAI22x1, XOR2x2, BUFx2
     - 1 each
     - inputs tied low, output free
   * - TIELOx1
     - 1
     - drives the group's tie net

There are 100 groups, 1,200 spare cells, about 1% of the placed cells: 91 on a grid of 13 columns and 7 rows over the core, and 9 more around the units that release 1.1 changed (3 at the sequencer, 2 each at the host registers, the step input and the probe), placed about 6 to 8 um either side of the mean location of each unit's registers. The grid pitch is about 22 um by 21 um in the base, so every register should lie within 16 um of a group's centre away from the macros, and within the 30 um that the spare-cell check holds near them. A group sits in one row, clear of the macro halos by 2 um and of the pass-through columns; where its grid point falls on a macro it takes the nearest free spot.

The spares are named ``spare_gNNN_ROLE`` and are inserted after the chains are stitched, so the stitch never takes a spare flop. The scan shift simulation and the floorplan check's chain rule leave spare flops out, and the spare-cell check holds their ties instead. Gates and ties are dont_touch. The flops are not, because the tree builder stops on a dont_touch sink, and they join the core_clk or cfg_clk tree as ordinary leaves.

The base chooses the list (names, cells, each flop's clock) and writes it to its build folder. The refit reads the base's list and places it by the same rules in its own outline, so both revisions keep one logic, and its chains take the 2.0 base's placed order as in release 1.0.

Margins
~~~~~~~

A metal-only change can neither resize nor swap a base cell, so the margin must be in the layout before tapeout. Each revision must have at least +10 ps of setup at SS in func and shift and +5 ps of hold at FF as sign-off measures them. The ECO stage routes every signal net again after its repair, and that reroute moved the worst setup path by up to 12 ps and hold by up to 16 ps in release 1.0 (records R13 and R14) and hold by up to 18.8 ps in release 2.0 (record R20, refit). A repair ahead of it would have to aim at the target plus that shift, 22 ps of setup and 21 ps of hold. For setup that is affordable. For hold it is not: at 21 ps the ECO stage inserted 10,321 buffers on the base's scan hops and put its utilization at 53.8%, over its band (record R21). The last repair is therefore a repair stage after the full reroute (``flow/eco_repair.sh``, ``flow/eco_repair.tcl``). It extracts the rerouted wires, repairs slew and capacitance (10% margins), setup and hold on them, legalizes only the new and resized cells, and routes again only the nets that it changed, by the ECO stage's rounds below, so no full reroute follows it. A net that it changes has no parasitics until it is routed, so its timing misses only the new wires' delay, which can lower setup and can only raise hold. Its hold margin is therefore the target plus 1 ps. Its setup margin is 0 ps, and the balance stage's swaps, which keep every wire, lift setup to the target (from +2.8 to +28.5 ps in R21's base). The repairs ahead of the reroute then only keep the repair stage small: the ECO stage aims setup at 22 ps and hold at 12 ps, and the route stage's hold repair keeps 12 ps, because it runs on global routes and routes each new buffer's nets again (at 21 ps it had not ended after 70 minutes on 10,251 endpoints, record R21):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup margin (ps)
     - Hold margin (ps)
   * - Tree
     - 15
     - 15
   * - Route
     - 22
     - 12
   * - ECO
     - 22
     - 12
   * - Repair
     - 0
     - 6

The resizer of the repair stage runs inside an incremental global route, without which its first cell swap crashed (record R23); that route removes the detailed wires of the nets on a swapped cell. A net that the repair changed is routed again by the rounds anyway; a net that it left with the same pins at the same places, such as the nets of a swap of the same footprint, takes its wires back from the ECO stage's database, opcode by opcode. R23 took the stage on both revisions: the refit's repair inserted 4 hold buffers whose 8 nets routed in two rounds, and its sign-off met both margins (setup +33.3 ps, hold +7.3 ps); the base's one swap left three nets open. Routing those three by the rounds (R24's starts before this change) met shorts with the supply vias beside them and grew to 116 nets in four rounds, which is why they take their old wires back. Before its repair the stage also moves each register whose clock pin lies more than 50 um from its leaf buffer to the sibling leaf (a leaf whose buffer hangs on the same branch net, so with the same gating and level) whose buffer is nearest, where that one is at most half as far; both leaves are then routed again by the rounds. The clock pin slew limit of 60 ps at TT is met only where registers lie near their leaf buffer: in R23's base one fab_clk leaf reached a pass-through register 112.3 um from its buffer, at 69.1 ps, while every other register of both revisions lay within 50 um of its leaf buffer at 44.9 ps or less. The rounds' splices take the heavy lock, as their detailed routes do, since each holds the whole routed database (about 24 GB) and both revisions' repair stages run at once.

In the ECO stage the routed wires are extracted again ahead of each repair_timing, because the stage's repair_design leaves the resizer timing every net by wire load models, which hide long wires (record R19). The ECO stage's full reroute may leave a routing marker that the router cannot clear in a full route (record R20: one, on the refit). Under release 2.0 such a marker does not stop the stage: the signal nets that the router's report names are listed, the stage writes its database, and only those nets are routed again by the rounds of the metal-only trial below; the stage fails if a marker names no signal net or if six rounds leave one at a routed net. The repair stage's rounds fail in the same way if six rounds leave a marker. The balance stage then swaps, on the repair stage's database, cells of paths still below its targets for twins of the same footprint, with the rules of the design review (cases 26 to 28 and 30): a swap is kept only if every net on the cell's pins stays 5% inside the slew and capacitance limits, it is timed in both modes, and its floors are relative to the stage's own timing of its start database. SLVT stays at most 28% of the cells, utilization within 2.5 points of 50% (base) and 55.5% (refit) with the spares counted, IR drop within 3%, and the clock pair within 10 ps at every corner.

Sign-off and the metal-only trial
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each revision has its own configuration with the locked limits (``signoff/kokopu_srs_v2.toml``, ``signoff/kokopu_srs_north_v2.toml``). Its frozen table starts from that revision's 1.0 floorplan database, which holds the ports, pins and outline that 1.1 kept and takes two minutes to build, and keeps ports, pins, pin order and outline. Its goals are the margins: setup_slack_ns at least 0.010 and hold_slack_ns at least 0.005. A third configuration holds the refit to the base's ports, logic and pin order.

Before release, each 2.0 final database takes a metal-only trial on a copy (``make metal-trial-base``, ``make metal-trial-north``). One spare buffer is put in series with the single load of a net within 15 um of it whose load has at least 300 ps of setup slack at SS. The three changed nets (the net, the buffer's new output net and the group's tie net) are routed by the ECO stage's rounds of release 1.1, which hold every other net as special wiring. The result is signed off with a configuration whose frozen table starts from the 2.0 final database and keeps base layers, logic, ports, pins and outline, with goals of no cell added, none moved and at most 20 nets routed again, and the clock pair is checked on its own extraction. Setup, hold and the pair are then read against the 2.0 database. If only a full reroute converges, the trial records the shift that it gives and the margins are restated from it.

One ``make signoff`` from a clean checkout builds release 2.0: both revisions side by side to GDS with the heavy steps taking the lock in turn, their sign-off runs and own checks, the spare-cell check, and the comparison of the two. It should end within about six hours.
