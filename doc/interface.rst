Kokopu-SRS interface
====================

The tile is seen from outside through two streams on core_clk (step input and probe output), an AXI4-Lite register and table port on cfg_clk with its interrupt, the fabric pass-through on fab_clk, and the test ports. This note gives every port, register, table and frame format, and the outcome wherever two requests can meet on one address or resource. The arithmetic and the order of operations that the probe values follow are in the specification, section Solver arithmetic.

This note describes release 2.0. Release 1.1 added the step deadline (section Step deadline) to release 1.0, and release 2.0 keeps 1.1's ports and register map with four repairs of the run control and the status bits. Section Changes from release 1.0 lists what an integrator sees of both.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - Port
     - Dir
     - Clock
     - Function
   * - core_clk
     - in
     -
     - Solver clock, 900 MHz (1.111 ns).
   * - cfg_clk
     - in
     -
     - Host clock, core_clk divided by two in the chip clock unit, rising edges aligned with core_clk at the ports.
   * - fab_clk
     - in
     -
     - Fabric clock, 1.0 GHz, asynchronous to the other two.
   * - core_rst_n
     - in
     - async
     - Resets the core_clk and cfg_clk logic, active low.
   * - fab_rst_n
     - in
     - async
     - Resets the pass-through control stages, active low.
   * - scan_en
     - in
     - shift
     - Selects scan shift and opens every clock gate. 0 in functional use.
   * - scan_mode
     - in
     - shift
     - Bypasses the reset synchronizers. 1 in the shift mode, 0 in functional use.
   * - scan_in[7:0], scan_out[7:0]
     - in, out
     - shift
     - Chains 0 to 5 on core_clk, 6 on cfg_clk, 7 on fab_clk.
   * - step_in_data[63:0]
     - in
     - core_clk
     - Step packet beat.
   * - step_in_valid, step_in_last
     - in
     - core_clk
     - Beat valid, last beat of a packet.
   * - step_in_ready
     - out
     - core_clk
     - The tile takes the beat on a rising edge where valid and ready are both 1.
   * - probe_data[63:0]
     - out
     - core_clk
     - Probe frame beat.
   * - probe_valid, probe_last
     - out
     - core_clk
     - Beat valid, last beat of a frame.
   * - probe_ready
     - in
     - core_clk
     - The receiver takes the beat on a rising edge where valid and ready are both 1.
   * - pt_in_data[255:0], pt_in_ctrl[19:0]
     - in
     - fab_clk
     - Fabric data and control, west side.
   * - pt_out_data[255:0], pt_out_ctrl[19:0]
     - out
     - fab_clk
     - The same, two fab_clk cycles later, east side.
   * - s_axil_*
     - both
     - cfg_clk
     - AXI4-Lite slave, 16-bit byte address, 32-bit data: awaddr, awvalid, awready, wdata, wstrb, wvalid, wready, bresp, bvalid, bready, araddr, arvalid, arready, rdata, rresp, rvalid, rready. The protection signals are not used.
   * - irq
     - out
     - cfg_clk
     - Interrupt, active high, level.

Both streams follow the usual valid/ready rules. A sender never withdraws valid or changes data while valid is 1 and ready is 0. The tile never waits for ready before raising probe_valid, and step_in_ready may be 1 or 0 independently of step_in_valid.

Clocks and resets
-----------------

cfg_clk and core_clk form one synchronous pair. Signals between them are timed as ordinary synchronous paths, with no synchronizer. fab_clk serves only the pass-through, and no signal crosses between fab_clk and the other two clocks.

Each reset port asserts asynchronously and is released through a two-stage synchronizer in each clock domain that it clears. While a reset is asserted, the handshake outputs of its domain are forced to 0 from the reset port onward in the same cycle, so no port accepts or offers a transfer while the logic behind it is in reset. The delay from a reset port's fall to each such output is at most one period of the output's clock less its output delay (specification, section Timing budgets), which leaves the receiver the budget that it has for any transfer: 556 ps to step_in_ready and probe_valid, 1,222 ps to the AXI4-Lite ready and valid outputs and irq, and 500 ps from fab_rst_n to pt_out_ctrl.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Reset
     - Minimum low time
     - Effect
   * - core_rst_n
     - 4 cfg_clk cycles (8 core_clk cycles), with both clocks running
     - Every register of the core_clk and cfg_clk logic returns to its reset value: RUN and every other register below, the bank roles (bank 0 committed), the element table parity (table 0), the step and update counts, the source vector, the region pattern, and the probe buffer, whose frames are lost. step_in_ready, probe_valid, irq and every AXI4-Lite ready and valid output are 0 while it is low, and probe_last is 0 from the first core_clk rising edge while it is low. SRAM contents are kept, except that a word whose write was under way at the assertion may hold either its old or its new value.
   * - fab_rst_n
     - 4 fab_clk cycles, with fab_clk running
     - The pass-through control stages clear. pt_out_ctrl is 0 while fab_rst_n is low and at the first four fab_clk rising edges after the release, and from the fifth edge it equals pt_in_ctrl of two edges before. pt_out_data is not reset and always follows pt_in_data two fab_clk edges later.

The core side leaves reset first. Its synchronizer releases on the second core_clk rising edge after core_rst_n rises, and the cfg side follows on the second cfg_clk rising edge after that, because its synchronizer is fed from the core side's synchronized reset. An AXI4-Lite request that is presented in the first cycle after core_rst_n rises therefore waits for awready or arready, which rise at the first cfg_clk rising edge after the cfg side leaves reset, so a waiting request is taken at the second. A step packet can only be taken after the host has set RUN.

Because the roles and the parity return to their reset values, the host must load Z, the device table and both element tables again after core_rst_n, before it sets RUN. fab_rst_n has no effect on the core and cfg logic, and core_rst_n none on the pass-through.

Step input
----------

A step packet has 1 + SOURCE_BEATS beats. Beat 0 holds the gate commands, bit d for device d (1 turns an IGBT on). The bit of a diode is ignored. Beat 1 + k holds sources 2k (bits 31:0) and 2k + 1 (bits 63:32) as FP32 currents injected into the nodes that SOURCE_NODE gives. step_in_last must be 1 on beat SOURCE_BEATS and 0 on every earlier beat. The packet is framed by the SOURCE_BEATS value held at its first beat.

Each source is added into the source vector as its beat is taken, in packet order (low half before high half). step_in_ready can fall between beats of a packet while an earlier addition into the same node is still in the adder, and for no other reason, and rises again when that addition has finished.

A packet whose step_in_last comes early (on a beat before beat SOURCE_BEATS) ends at that beat. A packet whose step_in_last is 0 on beat SOURCE_BEATS is discarded together with every further beat up to and including the next beat with step_in_last = 1. In both cases the packet is dropped. STATUS.FRAMING is set, no step runs and no frame is sent. step_in_ready stays 0 while the source vector is rebuilt from the committed histories and regions, so the dropped packet's sources have no effect on the next step.

step_in_ready is 1 for the first beat of a packet only when all of the following hold: CTRL.RUN is 1, the previous step has committed and its history update has finished, the source vector for the next step has been built, and the probe buffer has room for a frame of the largest size (49 beats). No beat of the next packet can reach the gate register or the source vector while a step runs.

Probe output
------------

Every step that is taken produces exactly one frame, in step order. Beat 0 is the header. The data beats follow, first the selected node voltage pairs and then the selected device current pairs. probe_last is 1 on the last beat of the frame, which is the header when no data beat is selected.

.. list-table:: Frame header
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 31:0
     - Step number, the value of STEP_COUNT before this step's commit (0 for the first step after reset)
   * - 39:32
     - Iteration count I, the number of evaluations in the step (1 to 15, never above the largest ITER_CAP in force during the step)
   * - 47:40
     - Update count U, the number of rank-one updates applied in the step, saturating at 255
   * - 48
     - Non-convergence: the cap was reached with region changes still found
   * - 49
     - An update of this step had an ill-conditioned denominator
   * - 50
     - UPDATE_COUNT reached UPDATE_LIMIT during this step
   * - 51
     - The step overran DEADLINE (section Step deadline)
   * - 55:52
     - 0
   * - 63:56
     - Number of data beats that follow (0 to 48)

.. list-table:: Data beats
   :header-rows: 1
   :widths: 30 35 35

   * - Selected by
     - Bits 31:0
     - Bits 63:32
   * - PROBE_NODE_MASK bit j (j = 0 to 15)
     - voltage of node 2j + 1
     - voltage of node 2j + 2
   * - PROBE_DEVICE_MASK bit j (j = 0 to 31)
     - current of device 2j
     - current of device 2j + 1

Node beats come in increasing j, then device beats in increasing j. The values are those of the step's last evaluation. The header is offered at the commit, and the data beats follow once the device currents have been formed (about 160 cycles later at LANES = 4), so probe_valid can be 0 between beats of one frame. A device current is the current from anode to cathode in the region that the device had during that evaluation's solve. The frame uses the mask values that the registers held when the packet's first beat was taken. When probe_ready is held at 0 the frames wait in the probe buffer, which holds five frames of any size (one 49-beat slot each), and step_in_ready stays 0 once the buffer cannot take another. No frame is lost or reordered.

Host port
---------

The AXI4-Lite slave takes one transaction at a time. A write is taken when AWVALID and WVALID are both 1, with awready and wready asserted together in that cycle. A read is taken when ARVALID is 1 and no write is taken in the same cycle. The port chooses at the first rising edge at which it is free and a request is valid, the write if AWVALID and WVALID are both 1 and otherwise the read, and takes the chosen request at the next edge. When a write and a read are offered in the same cycle, the write is taken first and the read after its response, so a read of the written address returns the new value. No further transaction is taken until the response of the current one has been handed over (BVALID and BREADY, or RVALID and RREADY). Address bits 1:0 are ignored. Writes honour wstrb byte by byte in registers and tables alike.

.. list-table:: Responses
   :header-rows: 1
   :widths: 30 20 50

   * - Access
     - Response
     - Effect
   * - Register in the map
     - OKAY
     - Writes to read-only fields are ignored.
   * - Table while STATUS.IDLE is 1
     - OKAY
     - Read or write of the table word.
   * - Table while STATUS.IDLE is 0
     - SLVERR
     - Nothing changes. A read returns 0.
   * - Any other address
     - DECERR
     - Nothing changes. A read returns 0.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 20 10 12 48

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x53525302
     - Identification and revision (revision 2 is releases 1.1 and 2.0)
   * - 0x0004
     - CTRL
     - RW
     - 0
     - Bit 0 RUN. Other bits read 0.
   * - 0x0008
     - STATUS
     - mixed
     - 0x1
     - Bit 0 IDLE (RO), bit 1 NONCONV, bit 2 ILL_COND, bit 3 FRAMING, bit 4 UPDATE_LIMIT (bits 1 to 4 are sticky and cleared by writing 1), bit 5 PARITY (RO, the element table that the next step reads), bit 6 OVERRUN (sticky and cleared by writing 1, like bits 1 to 4)
   * - 0x000C
     - IRQ_ENABLE
     - RW
     - 0
     - Bits 4:1 and bit 6 enable the interrupt for STATUS bits 4:1 and 6
   * - 0x0010
     - ITER_CAP
     - RW
     - 8
     - Bits 3:0, the largest number of evaluations in a step. 0 is taken as 1, and a read returns the value written.
   * - 0x0014
     - SOURCE_BEATS
     - RW
     - 0
     - Bits 3:0, source beats per packet (0 to 8). Values above 8 are taken as 8, and a read returns the value written.
   * - 0x0018
     - DENOM_MIN
     - RW
     - 0x358637BD
     - FP32 threshold (1e-6). An update whose denominator is not at least this large in magnitude (NaN included) sets ILL_COND.
   * - 0x001C
     - UPDATE_LIMIT
     - RW
     - 0xFFFFFFFF
     - Updates allowed since Z was last loaded
   * - 0x0020
     - UPDATE_COUNT
     - RW
     - 0
     - Updates applied since Z was last written or this register was written. A write with any byte strobe set clears the whole count, and one with no strobe set changes nothing.
   * - 0x0024
     - STEP_COUNT
     - RO
     - 0
     - Steps committed since reset
   * - 0x0028
     - PROBE_NODE_MASK
     - RW
     - 0
     - Bits 15:0, node pairs in the frame
   * - 0x002C
     - PROBE_DEVICE_MASK
     - RW
     - 0
     - Device pairs in the frame
   * - 0x0030
     - REGION_LO
     - RO
     - 0
     - Region pattern of devices 31 to 0 (1 = on), as it stands, which changes during the load after RUN and at each update of a step
   * - 0x0034
     - REGION_HI
     - RO
     - 0
     - Region pattern of devices 63 to 32, as REGION_LO
   * - 0x0038
     - DEADLINE
     - RW
     - 0
     - Bits 15:0, the step deadline in core_clk cycles. 0 turns the check off.
   * - 0x0040 + 4i
     - SOURCE_NODE[i]
     - RW
     - 0
     - Bits 5:0, the node of source i (i = 0 to 15). 0 and values above 32 drop the source.

Bits outside the listed fields read 0, and writes to them are ignored. ITER_CAP, DENOM_MIN, UPDATE_LIMIT and SOURCE_NODE can be written while a packet or a step is under way, and each acts from its next use: ITER_CAP at the decision after each evaluation (a cap at or below I ends the step there), DENOM_MIN and UPDATE_LIMIT at each update, and SOURCE_NODE[i] when the beat that carries source i is taken.

irq is 1 while any of STATUS bits 4:1 and 6 is 1 together with its IRQ_ENABLE bit. A STATUS bit is set by its event (the beat that ends a misframed packet, or the commit of the step that raised the flag) and reads 1 from at most four cfg_clk cycles after that event. A write of 1 in the same cycle as a new event leaves the bit set, and irq follows the STATUS bits by at most one cfg_clk cycle. UPDATE_LIMIT is set when UPDATE_COUNT, after an update, is equal to or above UPDATE_LIMIT.

Tables
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Addresses
     - Table
     - Word
   * - 0x1000 to 0x1FFF
     - Z, committed bank
     - Z[r][c] at 0x1000 + 4 (32 r + c), r and c from 0 to 31 (node r + 1, node c + 1)
   * - 0x2000 to 0x27FF
     - Device table
     - Bits 32j + 31 to 32j of word w at 0x2000 + 32 w + 4 j (w 0 to 63, j 0 to 7)
   * - 0x3000 to 0x33FF
     - Element table 0
     - Bits 32j + 31 to 32j of word m at 0x3000 + 8 m + 4 j (m 0 to 127, j 0 and 1)
   * - 0x3400 to 0x37FF
     - Element table 1
     - As table 0, at 0x3400

A host write into a table word that is wider than 32 bits reads the word, merges the written bytes and writes the word back. Z writes and reads go to the committed bank. Any write into the Z window clears UPDATE_COUNT.

Device word i (i = 0 to 31) holds device 2i in bits 127:0 and device 2i + 1 in bits 255:128. Words 32 to 63 are plain memory that the solver never reads.

.. list-table:: Device record
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 31:0
     - g_on, on conductance (FP32, S)
   * - 63:32
     - g_off, off conductance (FP32, S)
   * - 95:64
     - v_f, forward drop (FP32, V)
   * - 101:96
     - Anode node (0 is ground)
   * - 109:104
     - Cathode node
   * - 112
     - Type, 0 diode and 1 IGBT
   * - 113
     - Region, 1 on
   * - 127:114, 111:110, 103:102
     - Not used by the solver, kept as written

Element model m (m = 0 to 63) takes words 2m and 2m + 1 of an element table. Word 2m holds the companion conductance G (bits 31:0, FP32, S) and the history current J (bits 63:32, FP32, A). Node fields of device records and element words hold 0 to 32, and other values are not allowed. Word 2m + 1 holds node p (bits 5:0), node n (bits 13:8) and the kind (bit 16, 0 inductor and 1 capacitor), and its other bits are kept as written. The companion is a conductance G in parallel with a current source J, both from p to n. An unused model has p = n = 0. The host folds each G into Z.

The step that reads element table t writes the updated models into the other table, both words of each, with J replaced and every other bit copied. STATUS.PARITY then changes.

Run control
-----------

The host loads the tables with RUN at 0 and STATUS.IDLE at 1, then sets RUN. The tile clears IDLE at once, loads the region pattern from the region fields of device words 0 to 31, builds the source vector and then raises step_in_ready.

Clearing RUN takes effect as follows.

- If no beat of a packet has been taken, the solver stops at once. RUN clears on the cfg_clk rising edge after the one at which the write is taken (awready and wready both 1), and from that edge step_in_ready is 0 for a first beat. That edge comes one cfg_clk cycle before BVALID rises, so a host that waits for the write response never sees step_in_ready at 1 afterwards.
- If a packet has begun, it is finished (or dropped), its step runs to its commit and history update, and the solver stops then.

Before IDLE is set, the tile writes the region pattern back into bit 113 of device records 0 to 63, leaving every other bit of the words unchanged. A restart without a reload therefore loads the pattern that matches the committed Z, and the host can read it from the table. Setting RUN again while the solver is still stopping is held: IDLE stays 0, table accesses get SLVERR, and the solver starts again as soon as the write-back ends, with the pattern that it has just written back.

Frames that are in the probe buffer keep draining while the solver is stopped.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Case
     - Outcome
   * - AXI4-Lite read and write of one address offered in the same cycle
     - The write is taken first, and the read returns the written value.
   * - Table access while a step, a packet, a source build, a history update or a stop is under way (IDLE = 0)
     - SLVERR, nothing changes, and a read returns 0.
   * - Table write in the same transaction order as a CTRL write that sets RUN
     - Transactions are taken one at a time, so a table write taken before the RUN write is performed, and one taken after it gets SLVERR.
   * - RUN cleared while a step runs
     - The step completes and is committed, and its frame is sent. The solver then stops.
   * - Packet beats while a step runs
     - Not taken, because step_in_ready is 0.
   * - Two sources of one packet on the same node
     - Added in packet order, each into the sum that includes the one before.
   * - probe_ready held at 0
     - Frames wait in order. The tile takes no packet that could not reserve a frame.
   * - STATUS write of 1 in the cycle of a new event, OVERRUN included
     - The bit stays set.
   * - DEADLINE written while a step runs
     - The step is judged against the value that DEADLINE holds at its commit (section Step deadline).
   * - RUN cleared while a step runs, with DEADLINE set
     - The step commits as usual and is judged against DEADLINE like any other.
   * - A step longer than 131,071 cycles
     - Its count stops at 131,071 and does not wrap, so it overruns any nonzero DEADLINE.
   * - core_rst_n asserted while a step runs
     - The step never commits and sets nothing. DEADLINE, OVERRUN and IRQ_ENABLE return to 0.
   * - UPDATE_COUNT write in the cycle of an update
     - The count is cleared and the update is not counted.
   * - Z write while UPDATE_COUNT would be incremented
     - Cannot happen, because Z writes need IDLE.

Latency
-------

Step latency is counted in core_clk cycles from the rising edge that takes a packet's last beat to the rising edge at which the frame header is first offered with probe_valid = 1, with probe_ready held at 1 and the probe buffer empty. A step without a region change (I = 1, U = 0) takes at most 340 cycles. A step with U updates and I iterations takes at most 340 + 330 (U + I - 1) cycles. These bounds are for LANES = 4. With LANES = 2 the pass takes 512 cycles and the drain 16, and the bounds become 604 cycles for a quiet step and 604 + 594 (U + I - 1) in general.

Step deadline
-------------

A hardware-in-the-loop step has to finish within the simulator's real-time step, so the tile counts the cycles of each step and flags a step that takes longer than DEADLINE.

- The count starts at the core_clk rising edge that takes the last beat of a well-framed packet and goes up by one at every later rising edge, up to and including the edge at which the step commits. A dropped packet starts no count.
- The count stops at 131,071 and never wraps.
- A step whose count is above DEADLINE, with DEADLINE not 0, has overrun. Its commit sets STATUS.OVERRUN and bit 51 of its frame header. A step whose count equals DEADLINE has not overrun.
- DEADLINE is compared as it stands in the cycle before the commit edge. With probe_ready held at 1 and the probe buffer empty, a write whose response (BVALID = 1) comes at least two core_clk cycles before the frame header is offered therefore counts for the step, a write taken after the header is offered counts from the next step, and between the two either value may be compared. When earlier frames hold the header back, the commit comes earlier than that: a write taken after the header is offered still counts from the next step, and a write made while the header waits may count for either step.
- With probe_ready held at 1 and the probe buffer empty, the header is first offered three core_clk cycles after the commit edge, so the count of a step is its step latency (section Latency) less 3. A quiet step of 340 cycles has a count of 337.
- STATUS.OVERRUN reads 1 from at most four cfg_clk cycles after the commit, and irq follows it while IRQ_ENABLE bit 6 is 1 (section Registers).

Changes from release 1.0
------------------------

Release 1.1 adds the step deadline and changes nothing else at the ports. Ports, clocks, modes, timing budgets, the outline and the pins are those of release 1.0, and the quiet step stays within 340 cycles.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Release 1.0
     - Release 1.1
   * - ID
     - 0x53525301
     - 0x53525302
   * - DEADLINE (0x0038)
     - not in the map (DECERR)
     - RW, bits 15:0, reset 0
   * - STATUS bit 6
     - reads 0
     - OVERRUN, sticky, cleared by writing 1
   * - IRQ_ENABLE bit 6
     - reads 0, writes ignored
     - enables OVERRUN into irq
   * - Frame header bit 51
     - 0
     - overrun of the step

Release 2.0 keeps release 1.1's ports, register map, ID and latencies. Its function differs from releases 1.0 and 1.1 in four cases, in each of which the earlier releases break a rule of this note:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Case
     - Releases 1.0 and 1.1
     - Release 2.0
   * - Table access taken after a RUN write that came while the solver was stopping
     - one access in the cycle at the end of the write-back can be performed, and the pattern load that follows can take wrong region bits
     - SLVERR, and the restart loads the pattern written back (section Run control)
   * - ITER_CAP written during a step below the evaluations already run
     - passed over until the count wraps at 16
     - the step ends at its next decision
   * - STATUS.ILL_COND and STATUS.UPDATE_LIMIT
     - set at the update that raised them
     - set at the commit of the step
   * - STATUS.FRAMING after a misframed packet
     - set once the dropped packet's additions have drained, which can be later than four cfg_clk cycles
     - set within four cfg_clk cycles of the beat that ends the packet
