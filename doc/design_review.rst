Design review
=============

The faults below were found in the plan before design work, by working concrete cases through the plan and the requirements; only faults that a case could show are kept. A second reading of the plan and the requirements later added five cases (rows 13 to 17), the plan of release 1.1's overrun ECO was reviewed in the same way against the signed-off release 1.0 (rows 21 to 25), and the plan of release 2.0's respin against releases 1.0 and 1.1 (rows 29 and 31 to 35, with the notes on swap passes at the end). Row 36 is a fault of the flow that 2.0's release run showed. Every fix below is in the specification or the interface note, and each row names the test or run that covers it. A test that is not yet in place is marked as open.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A host pacing steps at the 340-cycle contract sends step n + 1 while step n still runs an update. Beat 0 overwrites the gate commands that step n re-evaluates, and its sources enter s during step n's pass. A packet with no last beat adds into s without bound.
     - high
     - step_in_ready stays 0 from a packet's last beat until the step has committed, the histories are updated, the next s is built and a frame is reserved. A beat counter drops misframed packets and flags them.
     - Bench run framing (back-to-back packets with a region change in step n and a gate change in step n + 1, packets whose last comes early, late or never).
   * - 2
     - Clock gates open only during passes, so a host write of Z[3][5] with the solver stopped finds lane 0 unclocked, and the read-back returns the old word. The same holds for the device and element tables and for the s build's reads.
     - high
     - Every gate's enable covers every user of the logic behind it, host table accesses included.
     - Bench run tables (every table loaded and read back word by word through every gate).
   * - 3
     - A half-bridge with g_on = 1e3 S and g_off = 1e-6 S turns off. The denominator 1 + dg (w_a - w_k) cancels, and Z at the switch node ends 6% low in FP32. A bench that compares bit for bit with an FP32 model still passes.
     - high
     - The specification states the largest g_on / g_off and the error per commutation, measured against a double-precision shadow in the model. The sequencer flags a denominator below DENOM_MIN. Z is refreshed only while stopped.
     - Model accuracy study (Kokopu-SRS accuracy study, section One commutation). Bench run cap (ill-conditioned update raises ILL_COND, the header bit and irq).
   * - 4
     - A three-phase star source in Norton form hits its neutral in three consecutive beats. A pipelined adder reads a stale s and loses two of the three additions.
     - medium
     - Additions go in packet order through one adder with a read-after-write interlock. The model adds in the same order.
     - Bench run sources (16 sources on one node, repeats within one beat and in consecutive beats).
   * - 5
     - The kit's models of two macro types OR the write data into the old word, and none has a write mask. The first Z load into an unknown array reads back X, and a second update writes an OR of two matrices.
     - medium
     - Own models of all four macro types, checked against their LEF and Liberty pins. A 32-bit host write into a wider word goes through a read-modify-write staging register.
     - Macro pin check script. Bench run tables (every table overwritten twice with different data and read back). Every simulation uses the own models.
   * - 6
     - core_rst_n falls during an update pass. The gate-enable flops clear and close the gate, so the bank write enable keeps its mid-pass value, and the first edge after reset writes stale data, possibly into the bank that is now committed.
     - high
     - Every gate is forced open while its unit's reset is asserted, and the minimum reset length counts the gated pipelines.
     - Bench run reset_core (core_rst_n at its minimum length from the first evaluation to the end of an update pass, then a full step against the model). CI samples one cycle in 16 with a moving offset, and tests/full_sweeps.sh in make signoff runs every cycle. Four-state simulation of the RTL and the synthesized netlist after each reset (tests/four_state.sh in make signoff). It found probe_last unknown after core_rst_n in R08, which the RTL now resets.
   * - 7
     - With a plain two-flop synchronizer and synchronous resets, core_rst_n clears the core only at edge 3 and the cfg side at edge 6, so beats and AXI writes are accepted while the port is low and are then lost.
     - high
     - The synchronizers assert asynchronously and release synchronously, outside the scan chains and bypassed by scan_mode. The synchronized resets gate every handshake output directly.
     - Bench assertions (no handshake completes while a reset port is low) and run reset_core (core_rst_n alone in every cycle of a nine-beat packet, a Z write and an element write, both resets together in every cycle of a device write and a Z read, and core_rst_n in sampled cycles of a step, first beat and AXI access in the first cycle after release). CI runs the packet and table blocks in full and samples the step, which tests/full_sweeps.sh in make signoff runs in full.
   * - 8
     - With probe_ready low, steps are admitted on commit alone. After a few frames the buffer is full and the next evaluation overwrites unread frames.
     - high
     - A frame of the largest size is reserved before a packet is taken. Re-evaluations rewrite the reserved frame, and the write pointer advances at commit.
     - Bench run backpressure (probe_ready low over many steps, then released).
   * - 9
     - The host clears RUN during an update pass and writes Z at once. The write gets OKAY and meets the lane's write on the single-port bank. After a step with one update, core_rst_n points the committed role back at bank 0 while the latest Z is in bank 1.
     - medium
     - Clearing RUN takes effect at the next commit, IDLE shows that nothing is in flight, and a table access without IDLE gets SLVERR. After core_rst_n the host reloads every table.
     - Bench run run_stop (RUN cleared in a step with an update pass, then table writes at once, and core_rst_n after updates, then reload and restart). CI clears RUN in one cycle in 16 with a moving offset, and tests/full_sweeps.sh in make signoff in every cycle.
   * - 10
     - West and east pins are M4, and the corner macros sit flush on those edges. With pins spread below the keep-out, about 89 west and 85 east pins land under a macro, and the refit moves the macros 7 um further south.
     - high
     - Every west and east pin lies below y = 60 um from the first floorplan, in both revisions.
     - Floorplan check in CI (a west or east pin at or above 60 um, or any pin under a macro or halo, fails).
   * - 11
     - The middle band is about 437 M6 tracks, or 324 in the refit, and the power via stacks block about a quarter. 276 pass-through wires do not fit beside the broadcast and the gathers.
     - medium
     - The pass-through runs on M6 over the south macro row, and the middle band is left to the vector network. Each band's track budget counts the power vias.
     - Global-route congestion map of the base revision from the routed database (runs/congestion_routed.png, flow/congestion_map.tcl): no overflow, and no gcell outside the macros above 93% in the middle band or over the south macro row (R08). The refit revision is open.
   * - 12
     - Every fakeram7_256x32 pin is on one vertical edge on M4, so no bank faces the middle band, and each bank needs a channel for about 74 registers and 210 hold buffers.
     - medium
     - The north banks of a lane stand FN and N around a shared channel of about 6 um, and the south bank faces the same channel's line, inside a 34 um lane strip.
     - Floorplan check in CI (macro orientations and channels). Hold at FF on every SRAM input after routing (flow/report_sram_hold.tcl in make signoff): at least 6.9 ps on all 16 macros in R08. The floorplan check also holds every macro pin on an M4 track.
   * - 13
     - A step turns device 0 on, and the device table still says off. The host stops, changes the cap and restarts. The region register reloads off against a Z that holds g_on, and the next evaluation applies g_on - g_off a second time.
     - high
     - Before IDLE is set, the region pattern is written back into the region fields of the device records, so a restart loads the pattern that matches Z.
     - Bench run run_stop (restart without reload after a region change, region bits read back).
   * - 14
     - A packet asserts last on beat 5 of 9. Its first sources are already in s, the packet is dropped, and the next packet adds its sources on top, so eight sources count twice.
     - high
     - After a drop, step_in_ready stays 0 while s is rebuilt from the committed histories and regions, and the next packet is then taken without a commit.
     - Bench run framing (good packets after every misframed one match the model).
   * - 15
     - The last step has committed and no packet comes. The host clears RUN, and because RUN takes effect at the next commit, IDLE never comes.
     - high
     - With no beat of a packet taken, clearing RUN stops the solver at once. A packet that has begun finishes its step (or is dropped) first.
     - Bench run run_stop (RUN cleared with no packet in flight).
   * - 16
     - The specification bounds the error of one commutation only. Errors of later updates add up, and one IGBT at 10 kHz makes 1.2 million updates a minute, with no warning while every denominator stays above the threshold.
     - medium
     - The accumulated error is specified and measured by the model over a long switching run, and UPDATE_COUNT with UPDATE_LIMIT raises a status bit and the interrupt when Z is due for a refresh.
     - Model accuracy study (long switching run). Bench run cap (UPDATE_LIMIT reached).
   * - 17
     - Sixteen sources on one node make 16 dependent additions, and the first row of the latency budget leaves 13 cycles for them, which would need a complete FP32 addition in one stage.
     - medium
     - step_in_ready falls between source beats while an earlier addition into the same node is pending. Latency counts from the last beat, so only its two additions remain in the budget.
     - Bench run sources (latency of steps with every source on one node).
   * - 18
     - The refit's strip leaves 31,347 um2 free of macros and halos, so the base's 17,123 um2 of cells come to 54.6% there, outside the utilization check's band of 50% plus or minus 2.5 points, and the specification's 55.5% fails it too.
     - high
     - The refit's utilization check aims at 55.5% with the same band of 2.5 points.
     - The utilization check on the refit's final database at its own target (R14N: 55.4%, pass), and on the base's final database at the refit's target, where it must fail (R14: 49.8%, fail; ``make check-utilization-revision-bad`` in ``make signoff``).
   * - 19
     - A limits file that holds only the refit's die goal does not validate, because it lacks the kind.
     - low
     - The refit's limits file holds kind, kit and its die goal, and the refit's configuration includes both limits files, so the base's goal of 44,440 um2 binds the refit as well (40,904 um2; R14N's goals check passed 4 of 4 items).
     - signoff validate on the refit's configuration passes.
   * - 20
     - Nothing holds the core_clk and cfg_clk trees together after routing. The tree stage balances them on an M5 wire estimate, and R09's routed database had cfg_clk 24.8 ps ahead of core_clk at SS, taken straight off the hold margin of paths from cfg_clk to core_clk.
     - medium
     - The mean arrivals at the registers of the two clocks must differ by at most 10 ps at every corner on the routed database. The ECO stage balances the pair again on extracted parasitics with pads on the cfg_clk pad chain.
     - make clock-pair on the final database at SS, TT and FF, in make signoff; make clock-pair-bad shows it failing with 50 ps of source latency on cfg_clk. R09 fails it at every corner (+24.8, +23.6 and +22.2 ps). R14 passes at -7.3 / +1.4 / +7.3 ps and R14N at +5.0 / +6.3 / +4.9 ps at SS / TT / FF.
   * - 21
     - Each revision's ECO stitches its new scan flops into the chains at the nearest point of its own placement, so the refit's new flops and those after them get other scan inputs than the base's, and the refit's logic check against the base fails as R12N's did with 14,936 scan inputs.
     - high
     - The insertion points are chosen once by flop name on the base's ECO database (``eco/overrun/scan_insertion.txt``), and the refit's ECO applies the same list.
     - The refit's ECO database against the base's, a frozen-only run of ``signoff/kokopu_srs_north_overrun_logic.toml`` in ``make signoff``, and ``make scan-insertion-bad``, where the refit edited with insertion points of its own choosing must fail that check. R15: the refit's edited ECO netlist (placed, not yet routed) against the base's first ECO database passed frozen ports, logic and pin order (3 of 3). The refit edited with insertion points of its own choosing, all 41 other than the base's, failed it with 67 logic changes. R17: on the routed ECO databases (base R17, refit R17bN) the frozen-only run passed ports, logic and pin order (3 of 3), and the refit stitched by its own locations failed it again. Since the list names registers and not places, a new register of the refit can stand far from the register it follows; R17N's first edit broke the slew limit on three scan enable leaves and one scan data link that way, so each new register now takes the nearest enable leaf of the same source and polarity, and a data link more than 20 um long gets a buffer beside its 1.0 driver (R17 record). R18, the release run: the frozen-only run passed again on the two ECO databases (3 of 3), and the refit stitched by its own locations failed it with 67 logic changes.
   * - 22
     - The nearest clock leaf of a new register can be a gated one: a deadline counter on the evaluator's leaf stops during solve passes, and a header or OVERRUN flop on a lane's leaf is not clocked at the commit, so the flag never sets.
     - high
     - Each new register takes the clock net of the nearest 1.0 register whose clock comes from the same port through buffers alone, and the ECO stage stops if a new register's clock passes a clock gate.
     - The ECO stage traces each new register's clock net back to its port (R15 and R15N: 22 registers on ungated core_clk leaves and 19 on cfg_clk leaves). Equivalence with the patched netlist and the bench's overrun run at gate level on the ECO's final netlist, with DEADLINE one below, equal to and one above a measured count, in the sign-off runs. R15: the stage traced all 41 new registers to their ports, and on the base's first ECO database equivalence proved 16,138 of 16,138 registers and the overrun run passed at gate level from four starts.
   * - 23
     - The new scan flops add pins to nets on which earlier incremental routing stopped with DRT-1231. A full reroute as the fallback gives every signal net new wires, defeats any ceiling on nets routed again and undoes the balance stage of the start database.
     - high
     - Only the nets whose pins changed are routed, in a scratch session that holds every other net as special wiring. Held nets that block a new pin are released for the next round, and the routes are copied back into the edited database.
     - The nets_rerouted goal of both ECO configurations (at most 2,028). R15: the base's first ECO routed 1,027 nets again against the goal of 2,028, but its sign-off failed routing, DRC and LVS at held 1.0 wires. The causes and the rounds that followed are in the R15 record. R16: the router does not judge a held net's convex corners and line ends (corner spacing and end-of-line keep-out); keep-outs at the check's markers and rounds that route only the named nets on the spliced database did not converge either (base: 7 rounds, last 43 violations at the 21st iteration; refit: 5 rounds, 1 violation left), so the fourth attempt is set aside and the stage's fallback, ``ECO_ROUTE=full``, routes every signal net (R16 record). R17: a fifth attempt routed the changed nets in the edited database itself and removed the wires of each net that DRT-1231 named, as the tool notes advise; five tries stopped at five different 1.0 pins in the first three iterations (R17 record). The full reroute gave 0 router violations on both revisions, and nets_rerouted came to 69,135 (base) and 78,583 (refit) against 2,028 in R17, and to 69,011 and 78,583 in the release run R18; open.
   * - 24
     - A new register adds a load to a 1.0 clock leaf, whose routing changes and moves the clock at every register on it by a few ps against +4.7 and +2.7 ps of hold, and the data paths into those registers are untouched nets that the ECO cannot repair.
     - medium
     - 1.0 cells change only by swaps to same-footprint twins of another threshold voltage, and the balance stage's clock-pair, hold and setup passes run over all paths after the ECO's routing.
     - The ECO configurations' slack and clock checks and ``make clock-pair`` on both ECO databases, with the cells_moved goal at 0, and the slack of the touched registers before and after (``make eco-reports``). R15, base's first ECO: cells_moved 0, slack passed at every corner (hold +4.2 ps at FF), and the hold of the 125 registers on the changed clock leaves moved by 0.4 ps at most. R17, base: cells_moved 0, hold +0.9 ps at FF, the clock pair at -4.5 / +3.3 / +8.9 ps at SS / TT / FF, and the worst hold of the 131 registers on changed clock leaves 13.7 ps before and 13.4 ps after at FF. R17bN, refit: cells_moved 0, hold +4.9 ps at FF, the clock pair at -0.0 / +2.5 / +1.3 ps, and the worst hold of the 138 registers on changed clock leaves 22.0 ps before and 17.8 ps after at FF. R18, the release run: base cells_moved 0, hold +4.5 ps at FF, the clock pair at -3.5 / +2.6 / +7.1 ps, the worst hold of its 131 registers on changed clock leaves 13.7 ps before and 14.7 ps after at FF; the refit's ECO database is R17bN's, byte for byte. Both pass; the margins are thin (base setup +4.4 ps and hold +4.5 ps, refit setup +2.0 ps).
   * - 25
     - With two ECOs, two more sign-off runs and a frozen-only check, one ``make signoff`` of both revisions comes to about 7 hours, nearly 8 on a full-reroute fallback, beyond a working session.
     - medium
     - The 1.0 sign-off runs move to ``make signoff-1.0``, and ``make signoff`` checks by checksum that the 1.0 final databases it rebuilt are release 1.0's (and signs off a revision again if not). The ECO routes only the changed nets, and the refit's relation to the base runs as a frozen-only check. Since the ECO's routing fell back to a full reroute, the lock that keeps two detailed routes apart for memory is taken by ``detailed_route`` alone (not by the global routing, repair and extraction around it), each revision's sign-off run starts at its GDS with the views, reports and own checks beside it, the 1.0 views follow the ECO, and the comparison of the two ECO databases runs beside the sign-off runs.
     - One ``make signoff`` from a clean checkout with its stage times and the lock's busy periods. R17's stage times gave an estimate of about 6 h 10 min with the lock as it was. R18, the release run on a clean clone of commit 44d4981: 18,862 s (5 h 14 min) at 14 routing threads, both 1.0 final databases release 1.0's by SHA-256 (no 1.0 sign-off run), and the lock busy without a gap from 54 minutes after the start to the end with six detailed routes (24 to 38 minutes each) and two sign-off runs (36 and 37 min); stage times and lock periods in the R18 record.
   * - 29
     - runs/ holds release 1.0's SHA-256 only, so a release run cannot show that it rebuilt release 1.1 exactly.
     - medium
     - The SHA-256 of both 1.1 final databases stands beside 1.0's (``runs/release_1.1.sha256``), and ``make signoff-1.1`` compares the ECO databases that it rebuilds with them.
     - ``make release-1.1-sums``, the last step of ``make signoff-1.1``. The checksums are R18's (f4e497e5... base, c1d2cd51... refit), and a clean ``make signoff`` of commit 77bde6d on another machine of this kind gave the same two, so release 1.1 rebuilt alike on both machines.
   * - 31
     - About 100 spare groups bring 200 spare scan flops that are on no chain. The scan shift simulation fails on any scan flop off the chains, the floorplan check's chain rule fails on SE pins off scan_en, and the stitch puts every scan flop on a chain (in the refit it stops on flops with no place in the base's order).
     - high
     - Spare cells carry the prefix spare\_ and are inserted after the stitch. The scan shift simulation and the chain rule leave spare\_ flops out, and the spare-cell check holds their ties.
     - Scan shift and the spare-cell check on both 2.0 final databases in ``make signoff``, and ``make check-spares-bad``, where a copy with one spare flop's SE left open must fail the spare-cell check (and a copy with one group removed). R19: scan shift passed on both 2.0 databases with the 200 spare flops off the chains, and the spare-cell check passed on both (every register within 19.4 um of a complete group in the base, 19.1 um in the refit). On R19's base final database both broken copies failed as they must, by the scripts that ``make check-spares-bad`` runs (``spare_g050`` removed: ``FAIL group spare_g050 lacks 13 of 13 cells``; ``spare_g050_flop1`` with SE open: ``FAIL tie spare_g050_flop1/SE is unconnected``).
   * - 32
     - Spare flops chosen per revision break the refit's logic against the base. The refit has 3,503 um2 less free area and its own placement, so a grid of its own gives spare flops of other names, counts or clocks, and frozen logic counts every register found only in one database. The scan order database of the refit is also 1.0's base, which lacks 1.1's 41 registers.
     - high
     - One spare list (names, cells and each flop's clock) is chosen on the base and placed by the refit, and the refit's chains take the 2.0 base's placed order.
     - The refit's frozen-only logic check against the base (``signoff/kokopu_srs_north_v2_logic.toml``) in ``make signoff``, and ``make spare-name-bad``, where a refit with one spare flop renamed must fail it. R19: the refit placed the base's list (the two lists equal byte for byte) and took the base's chain order; the frozen-only run passed ports, logic and pin order (3 of 3), and the refit with ``spare_g000_flop0`` renamed failed it (``fail logic: 1 changes: spare_g000_flop9 (added)``).
   * - 33
     - A 1.1 database as the frozen start puts 1.1 into the release run: make signoff builds only 2.0, so the 1.1 final databases are missing, and building them adds about 186 minutes of the memory lock.
     - high
     - Each 2.0 configuration's frozen start is its revision's 1.0 floorplan database, which holds the ports, pins and outline that 1.1 kept and takes about two minutes to build.
     - frozen (ports, pins, pin order, outline) on both 2.0 databases in the release run, whose lock periods show no 1.1 stage. R19: frozen passed on both 2.0 databases against the 1.0 floorplans (4 of 4 items each), and no 1.1 stage ran; the release run is open.
   * - 34
     - Spare insertion and placement changes in the shared stage scripts change 1.0's stage keys, so ``make signoff-1.0`` places 1.0 again, and the 1.1 target then signs off the new 1.0 and runs its ECO on it instead of failing.
     - high
     - 2.0's changes live in scripts of their own (``flow/place_v2.tcl``, ``flow/spares.tcl``, ``flow/margins_v2.tcl``, ``flow/balance_v2.tcl``) or behind make variables that only the 2.0 targets set, and the 1.1 target stops when a 1.0 final database differs from release 1.0's checksums.
     - ``make release-1.0-inputs``, the first step of ``make signoff``, checks every input of 1.0's stage keys against its SHA-256 at the release commit e4fdfe4 (``runs/release_1.0_inputs.sha256``). With the 2.0 changes in place every 1.0 and 1.0 refit stage key of the working copy equalled R18's. ``make release-sum-bad`` shows the 1.1 target's comparison failing on a 1.0 final database with one changed byte. Both checks were run in the working copy with the 2.0 changes in place: the inputs passed and the changed byte failed.
   * - 35
     - The margin is sized for a routing step that has never converged. Routing only the changed nets failed on 1.0 (R10, R12) and 1.1 (R15 to R17), and every full reroute moved slack by more than +10 ps, which a metal-only change cannot repair by swaps.
     - high
     - Before release each 2.0 database takes a metal-only trial: a spare buffer connected into one net with the logic unchanged, only the changed nets routed, frozen base_layers and logic, and a ceiling of 20 nets routed again. The margins and the clock pair are judged again after it. If only a full reroute converges, the trial records its shift and the margins are restated from it.
     - ``make metal-trial-base`` and ``make metal-trial-north``: the trial's whole sign-off run and the clock pair on its own extraction, against the 2.0 database. R19T (``runs/r19t_metal_trial.rst``), on R19's base: ``spare_g000_buf`` put before the load ``_114940_/C`` of net ``_008849_``; only the three changed nets were routed, in two rounds, with no pin lacking an access point; frozen base_layers, logic, ports, pins and outline passed, with cells_added 0, cells_moved 0 and nets_rerouted 3; setup, hold and the clock pair equal to R19's base (+16.0 ps, +6.4 ps, -7.2 / +3.0 / +8.8 ps). That sign-off run left out the bench group, so the locked bench goals were unmeasured, and the whole run that followed was ended by the OOM killer before its verdict. R20T (``runs/r20_release_run.rst``), on R20's base: the same edit, the three nets routed in one round, ``SIGNOFF PASS kokopu_srs_v2_trial: 29 passed`` with cells_added 0, cells_moved 0 and nets_rerouted 3, and setup, hold and the clock pair equal to the base's. R24T, on R24's base: the same kind of edit (spare_g000_buf before _110522_/A2), three nets routed in one round, ``SIGNOFF PASS kokopu_srs_v2_trial: 29 passed``. R24NT, the refit's first trial: its six rounds left one short between a held net released beside the west edge and a keep-out on M2, and no sign-off run followed; it is open.
   * - 36
     - The ECO stage routes every signal net again and stops on any violation that its detailed route leaves, writing no database. A marker that the router cannot clear in a full route then ends the release run after four hours of it. In the release run R20 the refit's ECO stage stopped so on one M3 spacing marker between the scan enable leaf ``net1206`` (driven by a BUFx24 slew buffer in the top row, to the SE pins of lane 1's registers) and VSS, the marker that the refit's route stage had left at the same place.
     - high
     - Under release 2.0 the ECO stage (``flow/eco_rounds.sh``) reads the count through ``flow/eco_drvs.tcl``, which lists the signal nets that the router's report names and lets the stage write its database, and then routes only those nets again in the rounds of the metal-only trial. It fails if a marker names no signal net or if six rounds leave a marker at a routed net.
     - R20N (``runs/r20_release_run.rst``): the stage listed ``net1206``, and round 1 routed it with 0 violations in the scratch session and in the spliced database. A run of the whole stage from a clean clone is open.
   * - 37
     - A RUN write taken while the solver is still stopping lets one table access through. When the region write-back ends with RUN already 1, the sequencer spends one cycle in its idle state, the table port takes a waiting request in that cycle, and the pattern load that starts at the next edge shares the device table's output register with the host's read-modify-write, so the restart loads wrong region bits (releases 1.0 and 1.1).
     - high
     - The table port's idle input is the sequencer's idle state with RUN at 0, so that cycle answers SLVERR (``eco/ports/ports.patch``).
     - Bench run restart: 48 RUN writes swept across the end of the write-back, back-to-back table accesses until step_in_ready rises, each required to get SLVERR, then REGION and a full frame. It fails on the sources without the repair (``make ports-bench-bad``).
   * - 38
     - A decision compares the evaluation count with ITER_CAP for equality. A cap written during a step below the evaluations already run is passed over until the 4-bit count wraps at 16, which breaks the real-time bound that the cap holds.
     - medium
     - Both comparisons (the decision and the start of the currents) are at or above the cap, so the step ends at its next decision.
     - Bench run host_timing, part cap_write: caps lowered to 0, 1, 2, 3 and 5 and raised from 2 to 8 during a step, judged against the model, which takes the new cap from the next decision on.
   * - 39
     - ILL_COND and UPDATE_LIMIT reach STATUS and irq at the update that raises them, where the interface note sets a STATUS bit at the commit of the step.
     - medium
     - The step's flags are set from the conditions, and both events are raised in the commit cycle from them, as NONCONV is.
     - Bench run host_timing, part flag_timing: STATUS read back to back through a step and past its commit, with no flag and no irq allowed up to the commit and both required eight core_clk cycles after it.
   * - 40
     - FRAMING is raised once a dropped packet's additions have drained through the same-node interlock, which can be later than the four cfg_clk cycles that the interface note allows after the beat that ends the packet.
     - medium
     - A flag registered from the edge that takes the ending beat of a misframed packet raises the event. The rebuild of the source vector still waits for the adder.
     - Bench run host_timing, part framing_timing: early and late ends with the additions queued on one node, STATUS read 0 to 16 core_clk cycles after the ending beat on both phases of cfg_clk.
   * - 41
     - The reset ports' set_max_delay ends at the synchronizers' set and reset pins, because OpenSTA times no preset or clear arc by default. The paths on through a synchronizer to the handshake outputs, which the interface note forces to 0 in the same cycle, were bounded nowhere.
     - medium
     - The bound is one period of the output's clock less its output delay (interface note, section Clocks and resets). ``flow/check_reset_outputs.tcl`` times each reset port to its domain's handshake outputs with preset and clear arcs enabled at SS, TT and FF on the final layout, and fails on a missing path or one over its bound.
     - ``make reset-outputs`` in 2.0's own checks; ``make reset-outputs-bad`` fails it without the arcs (every output without a path) and with step_in_ready's output delay raised to 1,100 ps.
   * - 42
     - Release 2.0's hold repair margins (12 ps at the route and ECO stages) sat 9 ps below the specification's own rule, the target plus the shift that the ECO stage's full reroute gave (5 + 16 ps).
     - medium
     - The last repair moves after the full reroute: a repair stage (``flow/eco_repair.sh``) repairs slew, capacitance, setup to 0 ps and hold to 6 ps on the rerouted wires and routes again only the nets that it changed, so no reroute shift comes after it. The rule's 21 ps ahead of the reroute was tried first (R21): 10,321 buffers in the base and utilization at 53.8%, over its band. The route and ECO stages now repair hold to 12 ps, to keep the repair stage small. Specification, section Release 2.0, Margins.
     - The repair stage's log (``eco_repair:`` lines, before and after) and the sign-off hold figures of each revision. R23: the refit met both margins in sign-off (setup +33.3 ps, hold +7.3 ps); the base's repair stage left the three nets of its one swap without wires (LVS opens). R24: those three nets took their wires back from the ECO stage's database (routing them by the rounds had grown to 116 nets in four rounds), and sign-off found 0 opens and both margins met in both revisions (base +19.1 / +7.3 ps, refit +33.3 / +7.3 ps).
   * - 43
     - The tree builder can leave a leaf whose buffer lies far from one of its registers. R23's base had one fab_clk leaf spanning 112.3 um from its buffer to a pass-through register, with 26.9 fF of wire, and three clock pins over the 60 ps slew limit at TT (69.1, 60.0 and 60.0 ps). The flow timed no clock pin slew at TT.
     - medium
     - The repair stage moves each register more than 50 um from its leaf buffer to the sibling leaf on the same branch net whose buffer is nearest, where that one is at most half as far, and routes both leaves again (specification, section Release 2.0, Margins). Every other register of both R23 layouts lay within 50 um of its leaf buffer at 44.9 ps or less at TT.
     - The repair stage's log (``eco_repair: register ... moved``) and sign-off's clocks group. R24's base: u_pass_through.stage2_data[1] moved to a leaf whose buffer is 2.8 um away; on the repair stage's database at TT, with sign-off's extraction method repeated outside make (it gave R23's 69.093 ps again on R23's layout), the leaf's two remaining clock pins fell from 60.0 to 33.6 ps and the moved one to 16.9 ps. Sign-off's clocks group on R24's base: 44.8 ps at most at TT, 0 of 16,333 pins over.

Notes on threshold-voltage swap passes
--------------------------------------

Two drafts for a release 1.2, one of leakage recovery and margin by swaps and one of a 950 MHz grade, were reviewed against release 1.1 and dropped on their first findings. Four findings bind any pass that swaps cells for twins of another threshold voltage, and release 2.0's balance stage (``flow/balance_v2.tcl``) follows them.

- 26. Leakage recovery cannot pay. The 16 SRAMs leak 16 x 128.9 uW, about 2.06 mW, at every corner by their Liberty, and the standard cells together about 0.2 mW at the typical corner. With every cell in RVT the total leakage falls by about 7%, under 0.3% of the 91.4 mW of R18. Leakage is therefore reported, not a goal, and no stage recovers it.
- 27. An RVT driver can break the slew limit that no slack guard watches. At SS an RVT output transition is about 22% above LVT's at the same load, so a net at 282.8 ps (R18) reaches about 345 ps against 320, and nets with no timed path, such as the held scan enables, pass any slack guard. A swap is kept only if every net on the cell's pins stays 5% inside the slew and capacitance limits, read at SS and FF, and cells with no timed path keep their flavour unless a slew repair needs them.
- 28. A swap pass steered by func slack can take shift below its margin. The base's worst shift path, core_rst_n to ``u_step_in.source[17][29]`` under a 1.0 ns bound, moved from +17.0 ps (R14) to +33.9 ps (R17) and +13.3 ps (R18). Every swap is timed in both modes, the shift mode in a second session with the scan enables held as the flow's shift reports hold them.
- 30. The 950 MHz grade is out of reach by swaps alone. The refit's worst path, ``g_lane[1].u_lane.u_fma.s3_sign_product`` to ``s4_magnitude[41]``, was at +2.0 ps after the balance stage had given it 40 SLVT cells (R18N). At 1.052 ns it needs about 60 ps more, and an LVT to SLVT swap gains 15 to 20% of a cell's delay (NAND2xp5 22.0 to 18.8 ps, SDFHx1 clock to output 72.9 to 59.1 ps at SS). The same review found that the sign-off's power workload must run at the SDC's period within 1%, so a faster grade needs its bench period in the power workload, and that a swap stage must judge hold against its own timing of its start database, since the flow's extraction reads below the sign-off's (+3.1 against +4.5 ps in the base). The balance stage's floors are therefore relative to its own first timing of the ECO stage's database, and margin comes from placement and sizing, which is why the next release is a respin.
