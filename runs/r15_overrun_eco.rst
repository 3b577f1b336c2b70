R15: the overrun ECO on release 1.0's databases
===============================================

R15 is the first run of the overrun ECO (release 1.1) on both revisions, made stage by stage with make from the build folder of R14, whose 1.0 final databases it took as the start (their SHA-256 equal ``runs/release_1.0.sha256``). R15 names the base's ECO and R15N the refit's. It is a development run, not the release run: it was not started from a clean checkout, and the release run that rebuilds both 1.0 revisions and makes both ECOs in one ``make signoff`` is still to come.

The netlist change
------------------

The patched RTL came out of the flow's synthesis with 120,271 cells against 119,693. Synthesis maps each unit afresh once any of its logic changes, and even the lanes' multiply-add units, whose RTL did not change, came out with another structure: a comparison of cones by structure found 5,209 changed register inputs. ``flow/eco_netlist.py`` therefore compares by function. It simulates both netlists on 8,192 patterns and proves the doubtful inputs with yosys (``equiv_simple``):

.. code-block:: text

   eco_netlist: 119693 cells before, 120271 after synthesis
   eco_netlist: 93 inputs changed by value, 290 more read a new register, of which 277 were proved unchanged and 13 not
   eco_netlist: 106 changed inputs, 0 removed, 41 new registers, 0 registers gone
   eco_netlist: changed inputs by unit: u_regs 57, u_sequencer 40, u_probe 7, u_step_in 2

The 13 inputs that the patterns missed are read data bits of the register unit, which differ only in a read of 0x0038. Without the proof they would have kept their old cones. A first version of the proof flattened nothing (yosys keeps Liberty cells as white boxes unless told ``flatten -wb``) and proved every input equal, which a hand simulation of a DEADLINE read showed to be wrong. The new cones take 466 cells, and 295 nets of the old netlist are reused where a proof confirmed the function. The sign-off equivalence check (files.synth being the patched netlist) proves the result.

Placement and routing
---------------------

The 41 new registers are scan flops on the nearest ungated leaf of their own clock, core_clk for the sequencer, probe and step input registers and cfg_clk for the host registers, and the stage checks each one up to its port. The host registers would have sat up to 47 um from their nearest cfg_clk sink at the mean of their neighbours, so each register is drawn to within 10 um of that sink. The base's ECO chose the insertion points by location (``eco/overrun/scan_insertion.txt``: 16 of the DEADLINE flops after one host flop of chain 6, the rest after sequencer and probe flops of chains 0 to 5), and the refit applies them.

Routing only the changed nets is the fourth attempt at an incremental ECO route on this design (R10 and R12 records: guides taken up again on every net, and DRT-1231 on the scan enable). It follows the tool notes: a scratch session from the edited DEF holds every untouched net as special wiring and routes the rest, and the routes are spliced back opcode by opcode. In its first form the method routed clean in the scratch session (912 changed nets, 44 held nets released after a first round of 8 iterations, 0 violations after the second), and the spliced wires matched the scratch session's on all 912 nets.

The first sign-off
------------------

The whole ``signoff run`` of that first base ECO ended ``SIGNOFF FAIL kokopu_srs_overrun (not signed off): 24 passed; failed: frozen, routing, drc, lvs, electrical``. Equivalence with the patched netlist, the RTL match, gate-level simulation, coverage and mutants, timing at every corner (setup +27.0 ps func, +7.9 ps shift at SS, hold +4.2 ps at FF), clocks, IR drop (0.81%) and the goals passed. The failures had four causes.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Sign-off finding
     - Cause
     - Fix
   * - LVS: 32 shorts, such as ``commit_updates[5]`` to ``net3834`` to the inside of ``u_sequencer.step_cycles[11]``
     - New cells stand where fill was, under 1.0 wires. A scan flop has M2 inside, and the router does not report two fixed shapes that touch.
     - Held nets with metal over a new cell, on a layer that the cell uses, are routed again (96 in the base, 154 in the refit).
   * - Routing: 77 and 148 corner-spacing violations on M2 and M3, 63 end-of-line keep-outs; DRC: 106 spacing markers (M2.S.6, M3.S.6, M4.S.2, M5.S.2)
     - The held wires had lost the router's patches, which a wire's paths leave out, and the router does not judge new wires against special wiring by every rule.
     - The patches are read from the wire's opcodes and held too. The spliced database is checked with the router's own checker (``drt::check_drc``), and held nets that its violations name are routed again in a further round.
   * - Electrical: 173 pins over the slew limit, one over capacitance (``_173464_/Y`` at 69.9 fF against 46.1)
     - A decode net of the register unit, reused for 70 new cells, went from 2 to 72 pins, and the repair held every 1.0 net.
     - An old net with three or more new loads gives them a buffer of their own (25 in each revision).
   * - Frozen: 648 names under except match no change
     - The fill and decap cells under new cells were listed, but sign-off does not count fill.
     - except lists the 71 swept logic cells alone.

A first attempt at the repair opened the changed 1.0 nets to it, and it resized a 1.0 buffer (``wire1365``, BUFx10 to BUFx12f). The stage stopped there, as written, and the repair now holds every 1.0 net and buffer.


The rounds of routing
---------------------

With those fixes the second base ECO's routing converged in the scratch session (1,089 nets routed clean in its second round), but the router's checker found 829 markers in the spliced database. 302 of them named a routed net or a new cell (275 corner spacing, 20 end-of-line keep-out); the rest lie between 1.0 wires alone, away from the change, and the stage now leaves those aside. The stage released the held nets that they named (542 at the time, before the filter), and the third round's router then stalled at 25 to 87 violations and was stopped. The refit's third round routed its 1,171 nets clean, and the check found 354 markers at routed nets or new cells, 268 held nets named; its fourth round was stopped early. No round after a check-driven release reached a clean check in the time given. So the router keeps neither the corner spacing nor the end-of-line keep-out of M2 and above against special wiring. A third form drew the held shapes on M2 to M7 20 nm longer at each end in the scratch session, to keep new wires clear of the real ends.

.. list-table:: Routing rounds of the three forms of the ECO's routing
   :header-rows: 1

   * - Form
     - Base
     - Refit
   * - First (commit 4e6b047): no patches held, no check after the splice
     - 912 nets; 82 router violations after 8 iterations, 44 nets released; clean after the second round. Sign-off: 32 shorts, about 290 routing markers, 106 DRC markers
     - 912 nets; 210 violations, 95 released; clean after the second round; not signed off
   * - Second (commit 11893c8): patches held, nets over new cells released, check after the splice
     - 1,037 nets (96 over new cells); 87 violations after round 1, clean after round 2; the check then found 829 markers, 302 at routed nets or new cells; round 3 stalled at 25 to 87 violations and was stopped
     - 1,096 nets (154 over new cells); clean after round 3 (1,171 nets); the check found 354 markers at routed nets; stopped in round 4
   * - Third (held ends 20 nm longer; tried and set aside, not in the repository)
     - 1,037 nets; 109 violations after round 1, 63 released; round 2 at 17 violations in its stubborn iterations when this record was written
     - 1,096 nets; 298 violations after round 1, 114 released; round 2 at 49 violations when this record was written

The lengthened ends crowd the tracks next to the new cells, and the router stalled on a few dozen violations in each revision, so the third form was set aside. The repository keeps the second form, whose check after the splice now counts only markers at routed nets or new cells, with up to eight rounds. A last base run in that form gave: round 1, 87 router violations after 8 iterations and 52 held nets released; round 2, 1,089 nets routed clean; the check after the splice, 234 markers at routed nets or new cells and 171 held nets named; round 3, 1,260 nets, with the router held at 10 violations through its stubborn iterations when the session's time ran out. Neither revision's ECO reached a final database after the first sign-off, so nothing after it has been measured at sign-off.


The refit's logic against the base
----------------------------------

``signoff/kokopu_srs_north_overrun_logic.toml`` ran its frozen check alone on the refit's edited ECO netlist (placed, before routing, from the last ECO form) against the base's first ECO database: ``PASS frozen 3 of 3 items passed`` (ports, logic, pin order). ``make scan-insertion-bad`` edited the refit with insertion points of its own choosing, all 41 different from the base's list, and the same check failed it: ``fail logic: 67 changes: g_lane[2].u_lane.fma_b[24] (its cell or an input differs), ...``. The first run of that target printed the failure but reported it as a pass, because its grep lacked -E, and it was fixed and run again.

Figures
-------

The figures of the first base ECO (the database that went through the whole sign-off run, ECO scripts of commit 4e6b047):

.. list-table:: Base ECO, first sign-off run
   :header-rows: 1

   * - Figure
     - R14 (start)
     - R15 (ECO)
   * - Setup at SS, func / shift
     - +27.0 / +17.0 ps
     - +27.0 / +7.9 ps
   * - Hold at FF
     - +4.7 ps
     - +4.2 ps
   * - Clock skew, port skew
     - 55.9 ps, -
     - 56.4 ps, 29.9 ps
   * - IR drop, power
     - 0.81%, 91.4 mW
     - 0.81%, 91.4 mW
   * - Cells added, removed, moved, resized
     - -
     - 512, 71, 0, 8
   * - Nets routed again
     - -
     - 1,027
   * - Equivalence with the patched netlist
     - -
     - 16,138 of 16,138 registers and 385 of 385 outputs proved
   * - RTL match
     - 16,372 of 16,384 registers
     - 16,412 of 16,424 registers (12 on random runs, as in 1.0)
   * - Gate-level simulation
     - 9 runs
     - 10 runs from four starts on both netlists, overrun included
   * - Coverage, mutants
     - 99.2% lines, 98.2% branches; 29 of 30, 16 of 20
     - 99.3% lines, 98.3% branches; 29 of 30, 16 of 20

The registers whose paths the ECO touched, timed with the views' parasitics of each database (``flow/report_eco_paths.tcl``): the 24 1.0 registers whose data input changed, the 41 new ones, and the 125 1.0 registers on the clock leaves that gained a new register.

.. list-table:: Slack of the touched registers, first base ECO
   :header-rows: 1

   * - Group
     - Setup at SS, before / after
     - Hold at FF, before / after
   * - 24 changed 1.0 registers
     - +345.2 / +355.9 ps
     - +36.1 / +34.5 ps
   * - 41 new registers
     - - / +226.3 ps
     - - / +20.5 ps
   * - 125 registers on the same clock leaves
     - +293.2 / +292.7 ps
     - +14.6 / +14.2 ps

The new clock loads moved the hold of the leaf neighbours by 0.4 ps at most. In func mode the five worst setup paths at SS (+27.0 to +27.9 ps, the step input's queue and lane 0's multiply-add) and the five worst hold paths at FF (+4.2 to +5.9 ps, ports ``step_in_data`` into the gate register) are 1.0 paths with no new cell (``flow/worst_paths.py`` on the run's reports). In shift mode the worst setup path at SS is +7.9 ps against R14's +17.0 ps: ``core_rst_n`` through the reset synchronizer's bypass and its buffers into ``u_step_in.source[17][13]``, a 1.0 path. The new registers' synchronous resets load the same reset net, which is the likely cause, but the path was not compared stage by stage with R14's.

``runs/layout_overrun_eco_r15.png`` is the base with the ECO's cells marked in red (``flow/image_eco.tcl``), and ``runs/layout_overrun_eco_r15_close.png`` the area that holds them: the host registers near the north edge, the sequencer's counter and compare in the middle, and the probe's header bit to the east.

