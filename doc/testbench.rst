Kokopu-SRS testbench
====================

The top-level testbench ``kokopu_srs_tb`` (``tb/kokopu_srs_tb.sv``) holds the tile once, as ``dut``, with every port connected. Each run executes one case file, ``tests/cases/<run>.txt``, which ``model/make_cases.py`` writes from the reference model. The case file holds every register value and every probe beat that the tile must produce, so the bench computes no arithmetic of its own. The bench does add the protocol, reset and latency checks of the interface note (Kokopu-SRS interface), and prints the latency figures.

The bench was written from the interface note and the specification, not from the RTL. It uses no DPI, writes no file, reaches nothing inside the design and overrides no parameter. The sign-off command builds it with Verilator (``--binary --timing``) and appends ``+period_ns``.

Structure
---------

Every input other than the resets changes at a falling clock edge, or at a reset release, and every output is sampled at a rising edge. Verilator resumes a process that waits on a rising edge before the flip-flops of that edge, so a drive placed at the rising edge would be taken a cycle early.

- Clocks. core_clk runs at ``+period_ns`` (1.111 ns, as phases of 555 and 556 ps). cfg_clk has twice that period and rises in the same time step as every other core_clk rising edge. fab_clk runs at 1.0 ns from its own phase.
- Resets. Both resets are asserted from 0.2 ns and released after about eleven cfg_clk cycles. No output is judged before three cfg_clk edges of reset have passed, which lets a gate-level run start from random state.
- Host thread. It reads the case file once, executes it from the top and is the only AXI4-Lite master. Every wait has a watchdog (2,000 cfg_clk cycles for an AXI4-Lite handshake, 30,000 core_clk cycles without progress for a packet, a frame, IDLE or step_in_ready). A frame whose header gives a longer latency bound (340 + 330 (U + I - 1) cycles) gets that bound instead. bready and rready are 1 in three cycles out of four, at random, so that response holding is exercised. ``TR`` and ``H`` hold both at 1, so that their accesses follow each other as closely as the slave allows.
- Step input driver. It offers the queued beats back to back, with junk data and last while valid is 0. In the ``sources`` run it leaves random gaps of one to three cycles after half the beats.
- Core monitor. One always block on core_clk compares every probe beat taken with the head of the expected queue, checks probe_last, starts and ends the latency measurements, and checks the admission rules for the first beat of a packet.
- Host interface monitor. One always block on cfg_clk follows the AXI4-Lite transactions and checks irq against shadows of STATUS and IRQ_ENABLE, bits 6 and 4:1.
- Pass-through driver and checker. New random pt_in_data and pt_in_ctrl are driven at every fab_clk cycle, and pt_out is compared with the input of two edges before.
- probe_ready is 1 in every run except ``backpressure``.

Random numbers come from Verilator's seed, or from ``+seed`` where it is given. ``+stride`` sets how many values of a SAMPLE block go by for each one that runs (16 by default, see Sweeps below). ``+case`` names another case file and ``+limit_us`` changes the run watchdog (2,000 us of simulated time), for debugging and for the full sweeps. The case folder is ``tests/cases/`` unless the macro ``CASE_DIR`` is defined at the build, which lets a copy of the project under ``build/`` be run from the project's root.

Case files
----------

One command is written per line, with numbers in hexadecimal and ``#`` starting a comment line. The bench checks the structure on reading (beat counts, a P packet ending with last = 1, SWEEP and SAMPLE blocks that do not nest, a J after every ZK, a final Q) and fails on anything else.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Command
     - Action
   * - ``W addr data strb resp``
     - AXI4-Lite write, bresp must equal resp (0 OKAY, 2 SLVERR, 3 DECERR)
   * - ``R addr data mask resp``
     - AXI4-Lite read, rdata must equal data under mask and rresp must equal resp
   * - ``WR addr wdata rdata``
     - a write of wdata (wstrb f) and a read of addr offered in the same cfg_clk cycle, both OKAY and the read returning rdata
   * - ``I``
     - read STATUS until IDLE is 1
   * - ``P n`` / ``PX n``
     - a packet of the n ``B data last`` lines that follow, sent back to back, the host waiting until its last beat is taken. Only P, a well-framed packet, starts a latency measurement.
   * - ``F n``
     - an expected frame of the n ``E data`` lines that follow, appended to the expected queue at once
   * - ``C n`` / ``K``
     - wait n core_clk cycles, or the value of the enclosing SWEEP or SAMPLE block
   * - ``X``
     - wait until the expected queue is empty
   * - ``Z c``, ``Z f``, ``Z b``
     - a pulse on core_rst_n, fab_rst_n or both, at the minimum length and a random phase
   * - ``ZK c``, ``ZK f``, ``ZK b`` / ``J``
     - the same pulse started K core_clk cycles on while the host carries on, and a wait for its release. A transaction that the pulse cuts ends without a response and is not checked.
   * - ``A``
     - wait until step_in_ready is 1
   * - ``WL offset``
     - AXI4-Lite write of DEADLINE (wstrb f, OKAY) with the count of the last measured step plus offset, modulo 2^16, so ``WL ffff`` is one below the count. The bench fails if no step has been measured.
   * - ``CT n``
     - wait until n core_clk cycles have passed since the edge that took the last AXI4-Lite transaction, so that the next one is offered at a fixed distance from it
   * - ``TR addr``
     - device table accesses back to back from addr on, a read and then a write of 0 to each 32-bit word in turn, wrapping within 0x2000 to 0x27FF, until step_in_ready is 1. Every access must be answered SLVERR and every read must return 0.
   * - ``RP addr data mask``
     - read addr until rdata equals data under mask, every read OKAY
   * - ``H mask``
     - STATUS read back to back through the step in flight and just past its commit, judged by the bench (section Status timing below)
   * - ``SWEEP first last`` ... ``END``
     - repeat the block for every value from first to last
   * - ``SAMPLE first last`` ... ``END``
     - repeat the block for sampled values from first to last (below)
   * - ``M label``
     - a label, printed with any failure
   * - ``PART name``
     - the start of a part of the run. The checks that the bench makes at the end of a run for the cases that it must reach are made at each ``PART`` and at ``Q``, for the part that ends there.
   * - ``Q``
     - end of the case

The generator loads a table in full the first time in a run, because the macros start in an unknown state. After that it writes only the words that differ from what the model holds, for example to reload Z after a core reset, and it treats a bank or element table that a cut step may have been writing as unknown again. An element model with p = n = 0 is loaded as its node word alone, since none of its other bits reach the source vector or a frame. The generator also waits eight core_clk cycles (``C 8``) before a STATUS read that follows an event, because the interface note (section Registers) lets the bit take up to four cfg_clk cycles to read 1.

A run can be made of parts, each of which begins with ``PART``. Every part after the first begins with a core reset (``Z c``), and the generator treats every table as unknown at the start of each part, so its first loads write every word again. A part's lines between its ``PART`` and the next, with the header line and a ``Q``, therefore make a case that can be run alone with ``+case`` and that differs from a run of its own only by the ``PART`` and ``Z c`` lines. Its labels start with the part's name (for example ``flag_timing/long_step``), so that a failure names the part.

The model takes an ITER_CAP write during a step as the evaluation in which it lands and the value written. The evaluations from that one on are judged against the new value, and the step's result gives UPDATE_COUNT after each round of updates, which ``RP`` polls for before the write.

The model has no cycle counts, so it leaves header bit 51 at 0 and, once a step has run with DEADLINE not 0, takes STATUS bit 6 out of the mask of its STATUS reads. The bench judges both from its own measurements (section Step deadline below). After a ``WL`` the model does not know DEADLINE either, and the generator does not read it back.

A core reset clears the expected queue, the latency measurements, any beat not yet taken and the bench's shadows of CTRL, STATUS and IRQ_ENABLE, because the interface note (section Clocks and resets) says that frames in the buffer are lost and every register returns to its reset value.

The core_rst_n pulse starts at a random point of a core_clk cycle, at least 0.1 ns from either edge, and lasts eight core_clk cycles. The fab_rst_n pulse lasts four fab_clk cycles. For ``Z b`` both fall together, and each rises after its own length. The host continues at the release, so the next AXI4-Lite access is offered in the first cycle after it. In the ``reset_core`` run the bench also looks ahead past register commands for the next packet and offers its first beat at the release.

Sweeps
------

A SWEEP or SAMPLE block is the same sequence run once for each value, where the value is the wait of its ``K`` command. The long sweeps (the reset in a step in reset_core and the stop in a step in run_stop) are SAMPLE blocks. With a stride of N the block runs for the values first + kN + (k mod N), k = 0, 1, 2 and so on up to last, so that each sampled point moves one cycle further into its stretch of N. Every phase modulo N is hit once the block has run N times. N is a multiple of eight, so every phase of the lanes' eight-cycle interleave and of cfg_clk is hit once the block has run eight times.

The sign-off runs use the default stride of 16, which keeps the bench inside its time budget. ``tests/full_sweeps.sh`` builds the same bench with Verilator from the files in ``design.json`` and runs reset_core and run_stop with ``+stride=1``, which takes every cycle of both ranges. It runs in ``make signoff``, not in CI, takes under a minute with the build, and fails on any failure of either run.

.. list-table::
   :header-rows: 1
   :widths: 14 34 16 18 18

   * - Run
     - Block
     - Range
     - Values in CI
     - Values in full
   * - reset_core
     - core_rst_n in a step (SAMPLE)
     - 0x108 to 0x280
     - 24
     - 377
   * - reset_core
     - core_rst_n in a Z and an element write, both resets in a device write and a Z read
     - 0x0 to 0x1F
     - 32 each
     - 32 each
   * - reset_core
     - core_rst_n in a packet of nine beats
     - 0x0 to 0x13
     - 20
     - 20
   * - run_stop
     - RUN cleared in a step (SAMPLE)
     - 0x0 to 0x680
     - 104
     - 1,665

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Run
     - Case content
     - Bench behaviour
   * - workload
     - a three-phase inverter over 38 steps of sine-triangle PWM with a carrier of ten steps, so that a leg switches every few steps, with update passes and re-solves, one step at an iteration cap of 2, sources on several nodes and a block of six largest frames in the middle, then a stop with a diode on and the region fields read back. The inverter's eight nodes are placed at nodes 1, 10, 19, 28, 6, 15, 24 and 29, so that every lane and several row positions hold live data, and two diodes with v_f = -1 V from ground to the DC link turn off in the first step. Five further records from ground to ground stay on with a g_on and v_f whose product lands on the FP32 edges (a rounding carry, a carry to the smallest normal and to overflow, an overflow, a flush to zero).
     - probe_ready 1, figures, the activity for power
   * - tables
     - every word of every table written three times with different data and read back after the third pass, register reset values and access types, byte strobes, DEADLINE written and read back at 0x0038 (a decode error in release 1.0), DECERR, SLVERR with RUN set, WR on a register and a table word, then steps that leave bank 1 and then bank 2 committed, each followed by byte-strobe writes and reads of a Z word in every lane
     - plain
   * - sources
     - SOURCE_BEATS 8, all sources on one node, repeats within a beat and in consecutive beats, nodes 0 and above 32, then sources that drive a phase voltage near 2^96, sums that flush to zero and overflow, infinities and NaN, a companion with G = +inf, and updates with a zero and a NaN denominator. Before the large sources, nodes 20 to 25 get unit rows of Z, and devices 16 and 17 see a drop of 1 + 2 ulp less 1 while devices 18 and 19 see a drop exactly equal to v_f = 1 V
     - random gaps between beats
   * - framing
     - back-to-back packets with a region change and then a gate change, packets whose last comes early, late or much later, STATUS.FRAMING read and cleared, RUN cleared inside a misframed packet, a late last with SOURCE_BEATS 0
     - plain
   * - backpressure
     - 18 steps, the first ten with frames of 49 beats
     - probe_ready 0 until a first beat has been refused for 600 cycles with the buffer full, random for 4,000 cycles, then 1
   * - cap
     - an update with g_on = g_off, non-convergence at the cap, an ill-conditioned update, UPDATE_LIMIT reached, each with IRQ_ENABLE set and cleared by writing 1
     - irq checked at every cfg_clk edge
   * - run_stop
     - RUN cleared with nothing in flight, and in each sampled cycle of a step in which device 0's gate bit causes an update pass and a re-solve, from its last beat until step_in_ready could rise again, each followed at once by a Z write, a device write and an element write with read-backs; the region write-back, a restart without reload, a core reset after updates with a reload
     - plain
   * - reset_core
     - core_rst_n in each sampled cycle from the first evaluation to the end of an update pass, followed by a step against the model, and resets in every cycle of a nine-beat packet, of a Z, device and element write and of a Z read, each write followed by a read-back
     - first beat and AXI4-Lite access offered at the release
   * - reset_fab
     - traffic on every port with fab_rst_n alone, both resets, and core_rst_n alone, each followed by steps
     - pass-through checked across each reset
   * - overrun
     - a diode bank of 16 nodes (below). ID, DEADLINE reset value, read-back and byte strobes, IRQ_ENABLE bit 6 and a DECERR at 0x003C, then quiet steps with DEADLINE one below, equal to and one above the last count, with IRQ_ENABLE bit 6 clear and then set. RUN cleared in a step with DEADLINE one below and equal to the count. DEADLINE changed from 1 to 0xFFFF 309 to 326 cycles after the last beat, and a write of 1 to STATUS bit 6 311 to 330 cycles after it, one step for each cycle. Two steps of 204 passes against DEADLINE 0xFFFF and 0. A core reset in a step with OVERRUN set and enabled, read-backs of DEADLINE, IRQ_ENABLE and STATUS, and a step.
     - counts printed, every case of section Step deadline reached
   * - restart
     - a mesh of 12 nodes (sources on nodes 1 to 8) with 32 diodes and IGBTs, 13 of them on (REGION_LO 0x5294A529), and SOURCE_BEATS 4. A stop with nothing in flight, timed by polling IDLE, then 48 passes in which CTRL = 0 is written with nothing in flight and CTRL = 1 is offered 0x60 to 0x8F cycles after the edge that took it, one more each pass, so that it is taken from inside the region write-back to past its end. ``TR`` follows at once, then REGION_LO and REGION_HI and a step with every node and device of the circuit in the frame. Last, a stop and the region fields of device words 0 to 15.
     - fails unless IDLE rose within the spread of the RUN writes (section Status timing)
   * - host_timing
     - the three parts below, in this order
     - each part judged at its end

Each part of host_timing judges the cycle at which something crosses between the host port and the solver, an ITER_CAP write reaching the step's next decision, or a step's flags and a misframed packet reaching STATUS and irq. All three use the diode bank of section Step deadline.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Part
     - Case content
     - Bench behaviour
   * - cap_write
     - the diode bank on four nodes, with every diode changing region at every evaluation, so that each round has four updates. Steps at ITER_CAP 8 in which ITER_CAP is written once UPDATE_COUNT (``RP``) shows the updates ahead of evaluation 3, with 1, 2, 0, 3 and 5, and ahead of evaluation 2, with 1. Each step must end at its first decision with I at or above the value in force, with NONCONV set and the header counting the evaluations that ran (I = 3 and U = 8, I = 2 and U = 4, and I = 5 and U = 16 for the value 5). Then a step at ITER_CAP 4.
     - plain
   * - flag_timing
     - the diode bank on 16 nodes with UPDATE_LIMIT 0 and DENOM_MIN 1e3 (0x447A0000), so that every update is ill-conditioned and reaches the limit, and IRQ_ENABLE 0x14. One step at ITER_CAP 6 (80 updates) and three at ITER_CAP 2 (16 updates), the last started a cycle later, each watched by ``H 16`` (NONCONV, ILL_COND and UPDATE_LIMIT) and then cleared
     - ``H``, reads at the bound counted (section Status timing)
   * - framing_timing
     - SOURCE_BEATS 5 with every source on node 3, so that the beats wait on the adder, and IRQ_ENABLE 0x08. Packets of sources of 1.5 A whose last comes on beat 4 (early) or on beat 6 after a 0 on beat 5 (late), each started 16 or 17 cycles after a read, so that its ending beat falls on both phases of cfg_clk, and followed by a STATUS read after a wait of 0 to 16 cycles and a write of 1 to FRAMING 16 cycles later. The reads leave FRAMING to the bench. Then a well-framed step.
     - STATUS reads counted by cycles after the ending beat (section Status timing)

Checks
------

These checks run in every run, on top of the responses and frames of the case file. Each failure prints the run, the case line and label, the core_clk cycle, and what was expected and seen, then ``BENCH FAIL`` and ``$fatal``.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Check
     - Source
   * - probe_valid stays 1 and probe_data and probe_last are stable while probe_ready is 0 (``assert property``)
     - interface note, section Ports
   * - step_in_ready, probe_valid, irq and every AXI4-Lite ready and valid output are 0 at every core_clk edge with core_rst_n low, and 1 ps after it falls (``assert property``)
     - interface note, section Clocks and resets
   * - pt_out_ctrl is 0 with fab_rst_n low and until two fab_clk edges after the release (``assert property`` and checker)
     - interface note, section Clocks and resets
   * - pt_out_data equals pt_in_data of two fab_clk edges before, always, and pt_out_ctrl equals pt_in_ctrl of two edges before from the fourth edge after a release
     - interface note, section Ports
   * - awready and wready rise together, no transaction is taken before the previous response has been handed over, never a write and a read in one cycle, no bvalid or rvalid without its transaction
     - interface note, section Host port
   * - bvalid and bresp, rvalid, rdata and rresp hold until taken (``assert property``)
     - interface note, section Host port
   * - no first beat is offered ready from the cycle after the response of a write that clears CTRL.RUN, while fewer than 49 of the 256 probe buffer words are free, or before the header of the previous measured step
     - interface note, sections Step input and Probe output, specification, section Memories
   * - every frame beat, in order, with probe_last on exactly the last beat, and no beat without an expected frame
     - interface note, section Probe output
   * - a STATUS bit reads 1 in every read taken four cfg_clk cycles or more after its event, and irq against STATUS and IRQ_ENABLE (below)
     - interface note, section Registers
   * - the latency bound on every measured step (below)
     - interface note, section Latency
   * - header bit 51 of every frame against the count and the DEADLINE values written, and STATUS bit 6 to match (below)
     - interface note, section Step deadline

The bench keeps two shadows of STATUS bits 6 and 4:1, the bits that are surely set and the bits that may be set. It finds the events itself:

- FRAMING, at the beat that ends a misframed packet. The bench follows SOURCE_BEATS and the framing rules of the interface note, and for a packet whose last comes late it takes the beat that ends the discard.
- NONCONV, ILL_COND and UPDATE_LIMIT, at the header that carries the flag (bits 48, 49 and 50), because the commit that raises the flag comes before its header. A header counts only if no write of 1 to STATUS was taken since the packet's last beat.
- OVERRUN, at a header with bit 51 set, under the rules of section Step deadline.

A bit becomes surely set eight core_clk cycles (four cfg_clk cycles) after its event, or when a STATUS read shows it. A write of 1 to the bit cancels it, and an event within 16 core_clk cycles of such a write is not judged, because the write may land after the event. A bit may be set while a step owes its header or within 16 core_clk cycles of the end of a packet. Writes of IRQ_ENABLE and of 1 to STATUS update the shadows when they are taken and when they are answered.

- A STATUS read must show every bit that was surely set when the read was taken.
- irq must be 1 from the second cfg_clk edge at which a surely set bit is enabled, and 0 from the second edge at which no bit that may be set is enabled.
- At every STATUS read, irq must be 1 if an enabled bit reads 1, and 0 if no enabled bit reads 1 while no event can arrive.

Latency and figures
-------------------

For each P packet the bench takes L as the number of core_clk edges from the edge that takes the last beat to the first edge at which probe_valid is 1 with the step's header. L is judged only where every earlier frame had been read when the last beat was taken and probe_ready stayed 1 until the header, which is the condition of the interface note, section Latency. The header gives U (bits 47:40) and I (bits 39:32), and L must be at most 340 + 330 (U + I - 1).

The workload run prints two figures:

- ``FIGURE quiet_step_cycles``, the largest L over measured steps with U = 0 and I = 1 (Lq),
- ``FIGURE pass_cycles``, the largest (L - Lq) / (U + I - 1), rounded up, over measured steps with updates.

Status timing
-------------

The shadows take a step's flags from its header, which can come some cycles after the commit. ``H`` judges them against the commit itself, and so needs a measured step, whose commit is the edge three cycles before its header (interface note, section Step deadline). From the command to the header it reads STATUS back to back with rready at 1, so each read returns STATUS as it stood at the edge at which rvalid rose. At the header the bench checks that

- no read answered at or before the commit showed a bit of the mask,
- irq was 0 at every cfg_clk edge up to the commit, where IRQ_ENABLE holds no bit outside the mask.

The header's flags then become surely set eight core_clk cycles after the commit, not after the header, so a STATUS read taken from that edge on must show them and irq must follow at the next cfg_clk edge (section Checks). H reads on until 24 cycles after the commit. A read takes about ten core_clk cycles, and one still in flight at the header would be taken after the bound. Where an earlier measured step had the same U and I, H therefore stops reading 24 cycles before the commit that its latency predicts, and offers the next read as many cfg_clk edges ahead of the bound as the slave took to take the earlier ones. The flag_timing part fails unless such a read was taken at the first cfg_clk edge of the bound, once with the commit on a cfg_clk edge and once with it between two.

For FRAMING the bench counts the STATUS reads taken 0 to 16 core_clk cycles after the edge that took the beat ending a misframed packet, where that event is judged. The framing_timing part fails unless a read was taken exactly eight cycles after an early end and after a late one.

In restart, the ``RP`` after a stop gives the edges of the last read that showed IDLE at 0 and of the first that showed 1, counted from the edge that took the CTRL = 0 write. The run fails unless both lie strictly between the nearest and the farthest RUN write ahead of a ``TR``, counted the same way, so that the sweep covers the end of the stop.

Step deadline
-------------

The bench notes the edge that takes the last beat of every well-framed packet, P or PX. At the header it takes the count as L - 3, limited to 131,071. The count is exact for a step whose latency is measured (above) and only an upper bound for any other.

For DEADLINE the bench keeps every write since the last core reset, with the edge that took it, its first edge with bvalid, and the value that it left after wstrb. A write taken by the edge of the last beat surely counts for the step, and so does one whose bvalid came two or more cycles before the header of a measured step. A write taken after the header does not count. The values of the writes in between, and the value before them, may each have been compared. Against these values:

- a value gives an overrun when it is not 0 and the count is above it,
- bit 51 must be 1 if every value that may have been compared gives an overrun, and 0 if none does,
- with an upper bound alone, bit 51 may be 0, and must be 0 if no value gives an overrun.

Bit 51 as seen is the OVERRUN event. With an exact count, the commit is the third edge before the header. OVERRUN must read 1 from five cycles after the header (four cfg_clk cycles after the commit), unless a write of 1 to bit 6 was taken after the commit, because a write taken by the commit edge leaves the bit set. It may be set while a step owes its header with DEADLINE not 0 at some time since its last beat, and up to those five cycles. Otherwise it must read 0, and a write of 1 clears it surely only if taken after that point. The shadows of runs that never write DEADLINE keep bit 6 at 0, so every STATUS read there must show it clear.

From the first DEADLINE write of a run on, each header prints its step number, count, the DEADLINE values and bit 51. The boundary steps of the overrun run set DEADLINE from the count of the step before (``WL``), and so depend on one step's count repeating in the next. The run therefore counts the cases that it reaches and fails unless each was reached at least once, with an exact count and one value compared:

- DEADLINE one below, equal to and one above the count,
- DEADLINE 0xFFFF and DEADLINE 0, each with a count above 65,535,
- a DEADLINE write taken during the step that decided bit 51, and one taken within 16 cycles after the header that would have changed it,
- a write of 1 to STATUS bit 6 in the eight cycles up to the commit, with the bit kept, and one within 16 cycles after the bit could last land, which cleared it.

The long steps use a diode bank of 16 nodes (``circuits.diode_bank``). Each node has a Norton source of 1 S and a diode to ground with g_on 2 S, g_off 0.5 S and v_f = -1 V. A source of -1.25 A turns every diode on and off again in each iteration, and -2 A holds them all off for the quiet steps. At an iteration cap of 13 a step makes 192 updates and 13 solves, 204 passes. On the RTL a quiet step measures a count of 321 and each pass adds 321 cycles, so 204 is the fewest passes whose count is above 65,535. Each long step takes 65,808 cycles (count 65,805, or 269 once wrapped at 16 bits), about 11 s of gate-level simulation. It shows that the count does not wrap at 16 bits and that DEADLINE 0 stays off above 65,535. It cannot show that the count stops at 131,071 rather than wrapping at 17 bits, which needs a count of 131,072 or more (408 passes, about 131,300 cycles) and twice the simulation time.

Results
-------

The whole sign-off run R08 (see ``runs/``) ran every bench run on the RTL of commit 526ff58, in 9.7 s of simulation. All passed, with quiet_step_cycles 324 and pass_cycles 321. Coverage reached 99.2% of lines and 97.9% of branches, and the mutant check caught 90% of all mutants and 80% of the control mutants, against bars of 85% and 70%. The gate-level runs passed on the synthesized and the final netlist from three random starts and from all ones.

``tests/full_sweeps.sh`` passed on the RTL with the reset of ``probe_last`` (R09), which takes every cycle of the reset_core and run_stop ranges. With one expected beat changed in a copy of ``run_stop.txt`` in the build folder, it printed ``full_sweeps: FAIL run_stop`` and exited with 1.

Most of the simulation time is spent in the design's multiply-add units, which are evaluated at every clock edge. The cases keep it short: the first load of each run or part writes every word once and later reloads write only the words that differ, the tables run reads every word back after the third pass only, the workload runs 38 steps, and the sweeps are sampled.

Release 1.1
~~~~~~~~~~~

We ran the ten runs on the release 1.1 RTL with Verilator 5.046, each as its own process. All passed.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - Simulated time
     - Wall clock
   * - workload
     - 108 us
     - 0.77 s
   * - tables
     - 218 us
     - 1.53 s
   * - sources
     - 103 us
     - 0.74 s
   * - framing
     - 65 us
     - 0.45 s
   * - backpressure
     - 68 us
     - 0.49 s
   * - cap
     - 65 us
     - 0.45 s
   * - run_stop
     - 302 us
     - 2.14 s
   * - reset_core
     - 127 us
     - 0.95 s
   * - reset_fab
     - 88 us
     - 0.65 s
   * - overrun
     - 235 us
     - 1.73 s

The release 1.0 cases changed only where release 1.1 changed the map: the ID, IRQ_ENABLE bit 6 in its read-backs, and DEADLINE at 0x0038 in tables, where release 1.0 expected a decode error. The overrun run judged 46 steps against a nonzero DEADLINE, of which 38 overran. Its quiet steps measured a count of 321 and its long steps 65,805. In the sweep of DEADLINE writes, a write taken 317 cycles after the last beat counted for the step and one taken 319 cycles after it did not, with bvalid six cycles after the take. Both lie in the window that the interface note leaves open.

The sign-off command, run for design, bench, coverage and mutants on the same sources, passed all four, with 11.0 s of RTL simulation over the ten runs. Coverage reached 99.26% of lines (2,004 of 2,019) and 98.27% of branches (908 of 924), with no uncovered point in the deadline logic. The mutant check with the default draw caught 29 of 30 mutants and 16 of 20 control mutants, and left the five survivors listed below. None of the 50 mutants fell in the deadline logic. We also looked at two further draws (``--seed 1`` and ``--seed 2``). They caught 25 and 22 of 30 mutants, below the bar of 85%, and 16 of 20 control mutants each, and their survivors lie in release 1.0 logic but one. Of the three deadline mutants of the second draw, the overrun run caught the irq enable of OVERRUN stuck at 0 and the reset value of IRQ_ENABLE bit 6 stuck at 1. The step count without its reset survived. That mutant changes nothing that can be seen, because the last beat of every well-framed packet loads the count with 1 before any commit compares it.

We broke a copy of the RTL in the build folder in nine ways and ran the overrun run on each. The run passed on the RTL itself.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Change
     - Overrun run
   * - overrun when the count equals DEADLINE
     - fails at the step with DEADLINE equal to the count (321), header bit 51 is 1
   * - OVERRUN not sticky
     - fails at the first STATUS read after an overrun, bit 6 missing
   * - header bit 51 stuck at 0
     - fails at the first step with DEADLINE one below the count
   * - count wraps at 16 bits
     - fails at the long step against 0xFFFF (count 65,805), header bit 51 is 0
   * - count wraps at 17 bits instead of stopping
     - passes, as expected, since no step reaches a count of 131,072
   * - a write of 1 to STATUS bit 6 wins over the event
     - fails in the sweep of STATUS writes, irq 0 after a write taken before the commit
   * - DEADLINE kept through a core reset
     - fails at the read of DEADLINE after the reset
   * - irq from OVERRUN without IRQ_ENABLE bit 6
     - fails at the first overrun, with IRQ_ENABLE 0
   * - DEADLINE 0 compared like any other value
     - fails at the first step, header bit 51 is 1

Release 2.0
~~~~~~~~~~~

We ran the twelve runs on the release 2.0 sources (release 1.1's patched sources with the port repairs) through the sign-off command with four threads. All passed, and the bench check took 23 s with its build. The ten earlier runs kept their simulated times.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Run
     - Simulated time
     - Wall clock
   * - restart
     - 142 us
     - 0.99 s
   * - host_timing
     - 233 us
     - 2.14 s

Each part of host_timing also passed when run alone as a case of its own, in 70 us (cap_write), 89 us (flag_timing) and 74 us (framing_timing) of simulated time.

In restart, IDLE read 0 in a read taken 128 cycles after the CTRL = 0 write and 1 in one taken 138 cycles after it, and the RUN writes were taken 100 to 146 cycles after it. Each ``TR`` made 46 to 50 accesses. The watched steps of flag_timing committed 27,606 (ITER_CAP 6) and 5,778 (ITER_CAP 2) cycles after their last beat, and three of the four reads after the commit were taken at the first cfg_clk edge of the bound. framing_timing took at least two STATUS reads at every distance from 5 to 16 cycles after the ending beat, for early and late ends alike.

On the sources without the port repairs, the ten earlier runs pass and both new runs fail. Run alone on those sources, each part of host_timing fails on the fault that it was written for.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run or part
     - First failure without the repairs
   * - restart
     - ``write of 0 to 2024 after the RUN write: bresp 0, expected SLVERR``
   * - cap_write
     - ``step 0 (packet ending at case line 1363): 26004 cycles to the header, bound 21460 for U 64, I 1``
   * - flag_timing
     - ``STATUS read 00000024 answered at core cycle 32683, before the commit at 59919 (370 after the last beat)``
   * - framing_timing
     - ``irq is 0 with STATUS 000100 and IRQ_ENABLE 000100 set``

The whole host_timing run stops at the first of these, in cap_write.

The sign-off command, run for bench, coverage and mutants on the repaired sources, passed all three, with 17.1 s of RTL simulation over the twelve runs. Coverage reached 99.26% of lines (2,009 of 2,024) and 98.27% of branches (910 of 926). The mutant check with the default draw caught 29 of 30 mutants and 16 of 20 control mutants, and left the five survivors listed below.

Mutants and coverage
~~~~~~~~~~~~~~~~~~~~

The tests added for earlier survivors are the spread of the inverter over the lanes (read data of lane 2 bank 2, the raw gather of lane 3 and its slot index), the region fields read back after a stop with a diode on (the write-back of odd devices), the sources near 2^96 and the NaN sources (the NaN test of the drop adder), the diodes with a negative v_f (the compare of two negative numbers), and the byte-strobe accesses with bank 1 and bank 2 committed (host strobes and writes in lanes 1 and 3). The edge products, the range-limit sums, G = +inf, the zero and NaN denominators, the update with g_on = g_off and the two framing cases were added for coverage.

What coverage does not reach:

- The ``default`` branches of the state machines in ``srs_device_eval``, ``srs_element``, ``srs_sequencer`` and ``srs_table_port``, and the unused pass code in ``srs_lane``. No input reaches them. They are not excluded, because the RTL is still changing and an exclusion that matches nothing fails the check.
- ``srs_axil`` leaving ACCEPT without a transaction, which needs a master that withdraws valid before ready.
- ``srs_reset_sync`` with scan_mode at 1. The bench holds scan_mode at 0, and only the scan shift simulation runs with it at 1.
- The update count saturating at 255, which needs 256 updates in one step (about 85,000 cycles), and a quotient overflow in ``srs_fp_div``.
- Waits on pair_ready in ``srs_device_eval`` and ``srs_element``, the settle wait on the adder in ``srs_sequencer``, the high half issued alone in ``srs_step_in`` and a lane tag without valid. The tile's own pacing decides these, and we found no input that reaches them.


Survivors
~~~~~~~~~

The last mutant check of the committed RTL, with the default seed, left seven survivors. We applied each of the first two by hand to a copy of the RTL in the build folder and ran the bench on it. Both fail the sources run on the header of the step with the cancelling drops, and both pass the case file of the previous revision.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Mutant
     - Outcome
   * - ``srs_lzc`` of the drop adder of odd devices, level-1 node 4 (sum bits 5:4) stuck at 0
     - Caught by sources. The drop of device 17 leaves only bit 4 of the sum, which the mutant reads as zero, so the device stays off and the header shows one update fewer.
   * - ``s3_round_up`` stuck at 1 in the drop adder of odd devices
     - Caught by sources. The drop of device 19 equals its v_f, and the mutant rounds it one unit up, so the device turns on.
   * - ``srs_element`` ``write_drain[1]`` inverted
     - Stays. The history update reports done one cycle early, so step_in_ready can rise one cycle sooner. The last write has reached the macro by then, and the next source build reads model 0 first. The interface note gives no time for that rise, so the bench has nothing to hold it to.
   * - ``read_pending`` stuck at 1 in a lane bank wrapper
     - Stays. The output register then loads the macro output at every edge, but the macro holds its output between reads, so the register holds the same word.
   * - ``bank_read`` stuck at 1 in the chip enable of a lane bank
     - Stays. The bank reads in every cycle that its clock runs without a write or a host access. The lane takes read data only in the cycles that its read tags mark, and a host access holds off the unit port until its word is staged, so no result changes.
   * - busy term of a lane's clock gate, enable of the evaluator's clock gate, both stuck at 1
     - Stay. The gate stays open. Every register behind it that holds state has its own load condition, and the pipeline registers that load at every edge are refilled before their values are used, so only power changes.

Not checked
-----------

- The interface note does not say whether pt_out_ctrl follows pt_in_ctrl from the third or the fourth fab_clk edge after a release. On the third edge the bench accepts 0 or the input of two edges before.
- Outside ``H``, the STATUS bound for NONCONV, ILL_COND and UPDATE_LIMIT is counted from the header, which can come some cycles after the commit, so a bit that is late by less than that gap passes. Only the steps of the flag_timing part are judged against the commit.
- Whether an access of a ``TR`` met the cycle in which a stop ends cannot be seen at the ports. The restart sweep moves the RUN write one cycle a pass over more than six periods of the accesses (about seven core_clk cycles each) to meet it.
- The interface note (section Run control) says that step_in_ready is 0 from the cycle after the write that clears RUN, with nothing in flight. The bench counts from the write's response. Counting from the cycle in which the write is taken would be stricter, and the note does not say which is meant.
- The bench checks the probe buffer only from below, from the frames it knows are owed. It does not check that step_in_ready rises again once room, RUN and the previous step allow, except through the watchdogs.
- Scan shift, the four-state start and the gate-level netlists are covered by their own scripts and by the sign-off command, not by this bench.
- The step count is shown not to wrap at 16 bits, but not shown to stop at 131,071 rather than wrap at 17 bits (section Step deadline).
- A write of 1 to STATUS bit 6 taken in the eight cycles after the commit may leave OVERRUN set or clear, because the interface note does not say in which of those cycles the commit's event reaches STATUS. Only writes taken by the commit edge, and writes taken after the bit could last land, are judged.
- A DEADLINE write answered less than two cycles before the header, and taken by the header, may count for the step or not, as the interface note allows.
