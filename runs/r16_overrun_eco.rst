R16: the ECO's routing with keep-outs and rounds on the spliced database
=======================================================================

R16 continues the overrun ECO of R15 (``runs/r15_overrun_eco.rst``) on R14's final databases. It is a development run, made round by round from R15's build folders, not the release run. R16 names the base's ECO and R16N the refit's.

Why the rounds did not converge
-------------------------------

Three findings on R15's last base database (its second round, spliced):

- The check after the splice counted only 234 of its 302 markers at routed nets. It split each marker's sources as a Tcl list, which drops the backslashes of escaped names, so the 152 routed nets with brackets in their names never matched. The sources are now split on blanks.
- 274 of the 302 markers were corner spacing between a routed net and a held 1.0 net on M2 and M3 (20 nm asked, 18 nm drawn). The router's checker (``drt::check_drc``) on the scratch database, where the 1.0 net is special wiring, found none of them in three sample windows, and found them all on the spliced database, where both nets are ordinary. Drawing the held vias as plain rectangles did not change that. So the router does not judge a held net's convex corners against its new wires; it is not a matter of missing shapes.
- Releasing the held net of each marker (R15's rule) routes it again among other held nets, where it meets the same blindness, and routing every changed net again in each round moves the new wires, so new markers appear as fast as old ones go.

What was tried in the real database
-----------------------------------

The router can also repair the spliced database itself, where every net is ordinary. Two tries on R15's spliced base database, both stopped:

- ``detailed_route`` on the routed database runs its first iterations in its incremental mode, which visits every worker. At 70% of the first iteration it stopped with ``[ERROR DRT-1231] Pin u_regs.status_sticky\[3\]$_SDFF_PN0_/SE does not have access point``. That pin's M2 shape crosses a worker boundary and its access points lie on the other side, on a 1.0 net that the ECO did not touch; pin access itself gave every one of the 445,531 pins a preferred access point, on this database and on R14's.
- ``detailed_route -single_step_dr`` with a first step at another worker offset, to avoid that boundary, crashed (an assertion in the boundary-pin table; the first step must use offset 0).

The keep-outs
-------------

A marker at a routed net now becomes a keep-out for later rounds: an obstruction 4 nm thick along the side of the marker box where the held shape stands (``marker_keepout`` in ``flow/eco_wires.tcl``), so that the router's ordinary 18 nm spacing from it leaves 22 nm to the held corner. On M2 such slabs closed pins' access: a round held at 50 to 65 shorts and end-of-line keep-outs on M2, all next to access points. So on M2 the held net is released instead. A round that routes every changed net again with the keep-outs gave 197 markers where the round before had 302, and only 8 of the 197 stood within 50 nm of an old keep-out: the keep-outs worked where they were, and the moved wires made new markers.

So a round after a check now routes again only the nets that its markers name, on the spliced database, with every other net, the earlier rounds' routes included, held. A round whose router ends with violations adds the held nets that they name and those with metal within 0.2 um of a violation on its layer or the next (a short with a supply via names no net that could give way), drops the keep-outs there, and runs again on the same database.

Rounds
------

.. list-table::
   :header-rows: 1

   * - Round
     - Base (R16)
     - Refit (R16N)
   * - 1, 2 (as in R15)
     - R15's base rounds: 87 violations after round 1, 52 held nets released; 1,089 nets routed clean in round 2
     - 146 violations after round 1, 74 held nets released, 154 nets over new cells; 1,170 nets routed clean in round 2
   * - Check after round 2
     - 302 markers at routed nets (295 keep-outs, 2 nets released)
     - 433 markers at routed nets
   * - 3, every changed net again with the keep-outs
     - 1,091 nets; held at 56 M2 violations (slabs on M2) and stopped; with the M2 rule: 1,242 nets clean; check: 197 markers (139 keep-outs, 55 released)
     - 1,170 nets; held at 54 M2 violations and stopped; with the M2 rule: 1 violation after 64 iterations
   * - 4, only the named nets
     - 191 nets (the check's nets and the released ones) on the spliced database; 2 violations after 64 iterations, both short between a routed net and a supply via on M3; 2 nets added
     - 382 nets; 1 violation after 24 iterations (short with VDD on M3); the round's script was edited while it ran and it stopped in its last step, so the 11 nets within 0.2 um were added by hand
   * - 5
     - 193 nets; 2 violations after 24 iterations, both shorts with a supply via on M3 (VDD, VSS), which name no net that could give way; the round would have run again unchanged. Nets within 0.2 um of a violation now join the round (added by hand for this round: 35 nets)
     - 393 nets; 1 violation after 24 iterations; 15 nets within 0.2 um added by the stage
   * - 6
     - 228 nets; 7 violations after 24 iterations (2 shorts with supply vias on M3, an M2 short, 4 spacing and end-of-line markers between two routed nets); 45 nets within 0.2 um added
     - 408 nets; stopped in its first iteration for the fallback below
   * - 7
     - 273 nets; 3,993 violations in the first iteration, 43 at the 21st; stopped for the fallback below
     -

The rounds after the first check did not converge either. Routing a few hundred nets among held neighbours, the earlier rounds' routes included, leaves the router little room: each round ended with a few violations at supply vias or between routed nets, and the nets added around them made the next round harder (191 nets: 2 left; 273 nets: 43 left at the 21st iteration). Each round took 15 to 30 minutes (pin access alone is 4 minutes), so the method did not reach a clean database in the time of this run.

The fallback: every signal net routed again
-------------------------------------------

Four different attempts at routing only the changed nets have now failed on this design (R10's two, R12's third, and this fourth in R15 and R16), so the ECO stage takes the fallback that the plan names: ``flow/eco_full_route.tcl`` removes the wires of every signal net of the edited database and routes the design again with the route stage's layer adjustments, as release 1.0's ECO stage does, with the cells, fill and supply wires as the edit left them (``ECO_ROUTE=full``, now the default; ``ECO_ROUTE=changed`` keeps the rounds above). The nets_rerouted goal then counts every signal net and stays open (``signoff/pending``).

On the base's edited database (the edit of R15's last base run, scripts unchanged since) at eight threads, beside the refit's rounds for its first 35 minutes: the wires of 128,579 nets removed, global routing without overflow, 36,105 violations after the first iteration and 0 after the 37th (R14's full reroute of release 1.0: 36,849 and 0 after the 39th), 45 minutes, 23.5 GB at most.

Then the balance stage (``make final`` in the base's ECO build folder, the ECO stage's key rewritten by hand for the copied database): clock pair -2.8 ps at SS and +9.8 ps at FF with no swap, two hold paths into new scan flops' scan inputs (-4.5 and -3.9 ps on the flow's extraction) mended by two RVT swaps, two slew drivers to SLVT, 14 pins of new cells left within 5% of the slew limit, and +22.0 ps setup and +4.6 ps hold on the flow's extraction.

A sign-off run of the layout and timing groups
-----------------------------------------------

``signoff run signoff/kokopu_srs_overrun.toml --only lock,frozen,placement,routing,drc,lvs,corners,parasitics,slack,clocks,electrical,goals -j 8`` on that final database (about 33 minutes) ended ``SIGNOFF FAIL kokopu_srs_overrun (not signed off): 10 passed; failed: electrical, goals``. The bench, coverage, mutants, gate-level simulation, equivalence, RTL match, structure, crossings, macros, grid, power, IR and SDC groups were not run on it.

.. list-table:: Base ECO, full reroute, partial sign-off run
   :header-rows: 1

   * - Check
     - Result
   * - frozen
     - pass: ports, pin order, outline and placement unchanged; the 71 listed cells the only removed ones
   * - routing, drc, lvs
     - pass: 0 violations, 0 opens, 0 shorts in 129,692 signal nets; DRC 0 in the 90 of 450 windows that the deck's default draw ran on; LVS traced to the cells' pins (ASAP7 has no LVS deck)
   * - slack
     - pass: setup +22.0 ps (func) and +43.5 ps (shift) at SS, hold +4.6 ps at FF in both modes
   * - clocks
     - pass: skew 55.3 ps, worst clock pin slew 34.1 ps, port skew within every limit
   * - electrical
     - slew and capacitance pass at every corner and mode (worst slew 316.7 ps at SS against 320, ``eco_273/B``); port_buffers fails: ``step_in_valid`` meets logic with no buffer between
   * - goals
     - cells_moved 0, cells_added 540, cells_removed 71 pass; nets_rerouted 69,274 against at most 2,028 fails (listed in ``signoff/pending``); the bench's cycle goals had no figure, since the bench was not run

The port_buffers failure: the patched synthesis reads ``step_in_valid`` straight from the port in one new gate (``eco_462``, an AND3), and the edit connected it to the port net beside release 1.0's buffer on it. A port that meets logic only through its buffer is one of the block's own rules. The edit now takes the buffer's output for any input port whose net has a buffer as its only load (``key_net`` in ``flow/eco_overrun.tcl``); on a new base edit the port net has that buffer alone as its load, where the first edit had the AND3 beside it. That corrected edit was then routed the same way (0 violations after the 30th iteration, 39 minutes beside CI), balanced (two RVT hold swaps, one SLVT slew swap; +24.9 ps setup and +1.2 ps hold on the flow's extraction) and finished. ``signoff run ... --only lock,frozen,slack,electrical`` on it (R16b): ``SIGNOFF FAIL kokopu_srs_overrun (not signed off): 3 passed; failed: electrical``. port_buffers passes now; frozen passes (540 added, 71 removed, 0 moved, 2 resized); slack passes with setup +24.9 ps (func) and +31.8 ps (shift) at SS and hold +1.2 ps at FF; but 9 pins of new cells are over the slew limit at SS in both modes (worst ``eco_273/B`` 324.3 ps and ``eco_250/A1`` 322.8 ps against 320). The edit repairs new nets on estimated wires before routing, and the balance stage left 20 such pins within 5% of the limit with no faster twin, so the next step is a repair of the new nets with a margin for the router's detours. Routing, DRC and LVS were not run on R16b.

Against R15's first ECO, the shift-mode setup at SS came back from +7.9 to +43.5 ps: the reset path that R15 showed was routed anew. It was not traced further.

The refit's full reroute was started and stopped in its first iteration, to give its threads to the corrected base edit; the refit has no routed 1.1 database.

Not done in this run: the whole sign-off of either revision, the views of 1.1, the project's own checks on an ECO database, the refit's frozen-only logic check and the pin comparison on routed ECO databases, and the release run.

``runs/layout_overrun_eco_r16.png`` is that final database with the 540 new cells in red (``flow/image_eco.tcl``), and ``runs/layout_overrun_eco_r16_close.png`` the area that holds them.
