# Kokopu-SRS

Kokopu-SRS is the switch-resolution solver tile of a real-time power-electronics simulator for hardware-in-the-loop test. Each simulation step it solves the nodal equations of a 32-node converter subcircuit whose diodes and IGBTs are two-region piecewise-linear devices, re-evaluates every device's region, and repeats until the region pattern settles or an iteration cap is reached. The inverse of the conductance matrix is kept in FP32, and each region change is applied as a rank-one update. The tile is one flat ASAP7 block, `kokopu_srs`, at 900 MHz with 16 SRAM macros: four solve lanes with a fused multiply-add and three banks each, a device evaluator, an element unit for the inductor and capacitor companions, a probe buffer, a step sequencer, an AXI4-Lite host port, and a two-stage fabric pass-through on its own clock.

![Base revision with release 1.1's ECO cells in red (R18)](runs/layout_overrun_eco_r18.png)

![Refit (north) with release 1.1's ECO cells in red (R18N)](runs/layout_north_overrun_eco_r18.png)

## Targets and results

**Release 1.0 is signed off. Release 1.1 passed every sign-off check in its release run but one goal, nets_rerouted, which stays open: its verdicts are `SIGNOFF OPEN`, not `SIGNOFF PASS`.** The release run R18 was one `make signoff THREADS=8 SIGNOFF_FLAGS=--record` on a clean clone of commit 44d4981 with an empty build folder and an empty HOME (`runs/r18_release_run.rst`). It rebuilt both revisions of release 1.0, whose final databases came out byte for byte release 1.0's, made both ECOs and signed them off in 18,862 s (5 h 14 min):

- Base: `SIGNOFF OPEN kokopu_srs_overrun (not signed off): 27 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults, record`
- Refit: `SIGNOFF OPEN kokopu_srs_north_overrun (not signed off): 27 passed; open: goals; not applicable: lock, antenna, rebuilt, levels, faults, record`

`lock` is not applicable in the release run only because the clean clone stood in a folder without the locked limits beside it; on the same commit in our working copy the lock check passed for both configurations. nets_rerouted (nets routed again, at most 2,028) is open because the ECO routes every signal net again: routing only the changed nets did not converge in two attempts of different method (R15 and R16: nets held as special wiring; R17: removing the wires of each net that DRT-1231 names), and the pending row in `signoff/pending` gives the figures. Every project check passed on both ECO databases, and the two ECO databases' comparison passed.

Release 1.1 adds a step deadline: DEADLINE at 0x0038, STATUS and IRQ_ENABLE bit 6 (OVERRUN) and frame header bit 51, with ID 0x53525302 (interface note, sections Step deadline and Changes from release 1.0). Nothing at the ports, pins, outlines, clocks or views' boundary changes: for the integrator, the 1.1 views of a revision replace its 1.0 views one for one, and software sees the new register and irq bit (integration note, section Release 1.1). It is made as an ECO on each revision's 1.0 final database: the RTL, model and bench change is `eco/overrun/overrun.patch`, applied by make to a copy, and the ECO stage (`flow/eco_overrun.sh`) adds 41 scan registers and 466 gates from the patched synthesis by function, removes the 71 gates of the old cones, and moves no 1.0 cell (specification, section Release 1.1).

### Release 1.1 (R18 and R18N, commit 44d4981)

| Target | Base ECO, R18 | Refit ECO, R18N |
| --- | --- | --- |
| core_clk 900 MHz at SS with 5% OCV, sign-off parasitics | +4.4 ps (func), +13.3 ps (shift) | +2.0 ps (func), +87.0 ps (shift) |
| Hold at FF, every mode | +4.5 ps (`u_sequencer.fetching` to the new `events_previous[4]`, scan input) | +4.9 ps (`u_vector_net.read_data[108]` to `read_data[77]`, scan input) |
| cfg_clk (core_clk / 2) and fab_clk 1.0 GHz | every path of both clocks within the figures above | every path of both clocks within the figures above |
| core_clk and cfg_clk balanced (at most 10 ps apart) | -3.5 / +2.6 / +7.1 ps at SS / TT / FF | -0.0 / +2.5 / +1.3 ps |
| Slew, capacitance, port buffers | pass; worst slew 282.8 ps at SS against 320 | pass; worst slew 315.6 ps at SS |
| Clocks (skew, clock pin slew, port skew) | pass; skew 56.4 ps, clock pin slew 34.0 ps | pass; skew 49.8 ps, clock pin slew 43.1 ps |
| Quiet step at most 340 cycles; pass at most 330 | 324; 321 | same RTL |
| Bench, coverage, mutants of the patched design | pass; 99.26% lines, 98.27% branches; 96.7% and 80% of mutants caught | same RTL |
| Equivalence with the patched netlist, RTL match, gate-level simulation | pass | pass |
| No 1.0 cell moved; [frozen] ports, pin order, outline, placement | pass: 0 moved, 540 added, the 71 listed removed, 4 resized (the balance stage's swaps) | pass: 0 moved, 553 added, the 71 listed removed, 48 resized (the balance stage's swaps) |
| Cells added, removed (at most 1,014, 507) | 540, 71 | 553 (17 of them scan data buffers), 71 |
| Nets routed again (at most 2,028) | 69,011: open (`signoff/pending`) | 78,583: open |
| Routing, DRC, LVS | pass: 0 router violations, opens and shorts; 0 DRC violations on the deck's 258 rules; LVS traced to the cells' pins | pass, as for the base |
| IR drop at most 3% per rail; power | 0.82% (5.75 mV); 91.4 mW | 1.07% (7.52 mV); 91.8 mW |
| Die area (at most 44,440 um2; refit also 40,910 um2) | 44,433 um2 | 40,904 um2 |
| Utilization within 2.5 points of 50% (refit 55.5%) | 49.9% | 55.6% |
| SLVT at most 28% of cells | 4.3% of 129,967 | 4.3% of 130,379 |
| Own checks: scan shift, four-state, SRAM hold, full sweeps | pass (chain 4 now 2,524 flops, chain 6 536; SRAM hold at least 7.8 ps) | pass, the base's eight chains (SRAM hold at least 9.6 ps) |
| Views read back, Liberty model against the block's timing | pass; within 0.44 ps of 2,474 port figures | pass; within 0.48 ps |

Every figure comes from R18's `make signoff`: the sign-off command's figures from its run with `--record` (`runs/signoff.csv`), the rest from the project's own checks in the same make. The refit's ECO and final databases are byte for byte those of the development run R17bN. The two ECO databases' comparison passed: the refit's frozen-only run against the base's ECO (ports, logic and pin order), the pin comparison of all 824 ports (release 1.0's table, `doc/pin_comparison.rst`, unchanged), and each broken copy failed as it must.

What is open in 1.1: nets_rerouted (above); thin margins (base setup +4.4 ps and hold +4.5 ps, refit setup +2.0 ps; each full reroute gives the 1.0 paths new wires); the release run's time, 18,862 s (5 h 14 min) on this machine against about six hours (R18 record). After the release run, nine broken-input checks of `make backend-checks-bad` (SLVT, scan shift, SRAM hold, clock pair, five view read-backs) each failed as expected on both ECO databases; its floorplan and RTL cases have no ECO form and were not run on them. Earlier runs of release 1.1: R15 to R17 (`runs/r15_overrun_eco.rst` to `runs/r17_overrun_eco.rst`).

### Release 1.0 (R14, commit e4fdfe4)

Release 1.0's run R14 was one `make signoff THREADS=8 SIGNOFF_FLAGS=--record` (now `make signoff-1.0`) on a clean checkout of commit e4fdfe4 with an empty build folder. It ended `SIGNOFF PASS kokopu_srs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record` and `SIGNOFF PASS kokopu_srs_north: 29 passed; not applicable: antenna, rebuilt, levels, faults, record`, every project check passed on both, and the pin comparison passed. Its table of targets and results, and its pictures (`runs/layout_routed.png`, `runs/layout_north_routed.png`), are in `doc/release_notes.rst` and `runs/r14_release_run.rst`.

LANES is 4. At the first synthesis the design came to three times the planned 50,000 cells, mostly in the FP32 multiply-add units. On the RTL of commit 43a66ea the same synthesis gave 122,320 cells at LANES = 4 and 106,625 at LANES = 2 (R01). Two lanes would come nearer 50,000, but they halve the solve rate and give 577-cycle quiet steps, which miss the specification's 340-cycle step bound. We therefore keep four lanes, and the cell count stays open against the plan (120,255 cells at the patched synthesis). Nothing was padded or left out to move the count.

### Outlines

The outlines are fixed in `flow/setup.tcl`, and the floorplan check fails on any other. Utilization is measured by `flow/check_utilization.tcl` as placed standard-cell area (taps and buffers included, fill excluded) over the core area less the macros and their halos.

| Figure | Base (R14 final database) | Refit (R14N) |
| --- | --- | --- |
| Die | 297.054 x 149.580 um, 44,433.3 um2 | 297.054 x 137.700 um, 40,904.3 um2 |
| Core | 294.894 x 147.420 um, 43,473.3 um2 | 294.894 x 135.540 um, 39,969.9 um2 |
| Macros | 7,194.1 um2 | 7,194.1 um2 |
| Halos (1 um) | 1,429.0 um2 | 1,431.0 um2 |
| Area free of macros and halos | 34,850.1 um2 | 31,344.8 um2 |
| Standard cells (taps and buffers included, fill excluded) | 17,338.1 um2 | 17,355.7 um2 |
| Utilization | 49.8% | 55.4% |

The sign-off command reports 56.4% for the base under its own definition of utilization.

### Own checks

The project's own checks stand beside `signoff` for what it does not measure. Each runs in `make signoff` and fails it on a miss, and each has a target that shows it failing on a broken input (`make backend-checks-bad`, `make check-floorplan-bad`, `make pin-comparison-bad`). `make backend-checks-bad` is not part of `make signoff`. It ran on R14's and R14N's final databases after the release run's stages, and on each every one of its 11 broken inputs failed as expected. In R14 `make signoff` ran the broken copies of the pin comparison and the refit's utilization target (below).

| Check | What it holds | Base, R14 |
| --- | --- | --- |
| `tests/scan_shift.sh` | a shift through each of the eight chains of the final netlist, with no broken, reordered or inverted bit | pass, 8 chains (2,502 or 2,503 x 6 on core_clk, 517 on cfg_clk, 552 on fab_clk) |
| `tests/four_state.sh` | no control output unknown after either reset, in the RTL and the synthesized netlist (Icarus) | pass |
| `flow/check_utilization.tcl` | utilization within 2.5 points of 50% (refit 55.5%) | pass, 49.8% |
| `flow/check_slvt.py` | SLVT at most 28% of cells | pass, 4.2% |
| `flow/report_sram_hold.tcl` | hold at FF on every SRAM input pin after routing | pass, at least 8.4 ps |
| `tests/full_sweeps.sh` | every cycle of the reset and stop sweeps, which the bench samples | pass |
| `flow/check_floorplan.tcl` (CI) | outline, macros, pin sides, keep-outs, chains, routing layers and macro pins on M4 tracks on the placed database | pass in CI on the base; outline rule passes on the refit's floorplan |
| `flow/check_clock_pair.tcl` | core_clk and cfg_clk mean arrivals at their registers within 10 ps at SS, TT and FF, routed database with extracted parasitics | pass, -7.3 / +1.4 / +7.3 ps |
| `flow/views.tcl` read-backs | Liberty model against the block's port timing, LEF, GDS, netlist, SPEF and SDC each read back by a tool | pass; the model is within 0.44 ps of the block's own timing of the same 2,474 port figures without derates, at each of SS, TT and FF |
| `flow/compare_pins.tcl` | every port of the two revisions: west, east and south pins unmoved, north pins in order and exactly 11.88 um lower, none in the strip | pass on the two final databases (R14, R14N), 824 ports; the table is `doc/pin_comparison.rst`; in R14 it failed on a broken copy with five findings shown (irq a track short, probe_valid moved into the strip, two north pins swapped) |

On the refit's final database (R14N) the same checks all passed: scan shift through the base's eight chains, four-state, utilization 55.4% against its 55.5%, SLVT 4.3% of 129,897 cells, SRAM hold at least 5.7 ps, clock pair +5.0 / +6.3 / +4.9 ps and the full sweeps. The base's final database failed the refit's utilization target (49.8%), as it must.

`flow/report_clocks.tcl` reports skew and insertion delay by clock and by sink group (ungated and gated flops, clock gates, SRAM clock pins, port registers) at each corner, and `flow/congestion_map.tcl` draws the global router's usage from the routed database (`runs/congestion_routed.png`, R14: no overflow, 2.6% of the gcells outside the macros above 80%; `runs/congestion_north_routed.png`, R14N: no overflow, 5.7%). `flow/worst_paths.py` lists the five worst setup and hold paths of a sign-off run by unit (R14's and R14N's are in its record). The SDC sets no clock-path transition limit, so no clock slew script is needed beyond sign-off's own clock check.

## Documents

- `doc/specification.rst`: function, solver arithmetic, units, pipeline and latency, memories, clocks and resets, modes, floorplan and budgets.
- `doc/interface.rst`: ports, registers, tables, frames, run control, resets and the outcome of requests that meet.
- `doc/design_review.rst`: the review findings with their fixes and covering tests.
- `doc/accuracy.rst`: the FP32 accuracy study of the rank-one updates.
- `doc/testbench.rst`: the testbench and its runs.
- `doc/integration.rst`: how the block is used at chip level, its two revisions and its views.
- `runs/`: the table of runs and a record of each run that decided something.

## Building and testing

The project needs the `signoff` command of this machine (the sign-off checks), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3.11 and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Nothing of the kit is copied into the repository.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: lock, design and bench checks, coverage and mutants of release 1.0 and of release 1.1's patched design side by side, the model's own checks, the flow through global placement, `signoff run --early` on the placed database and the floorplan check. CI took 1,241 s (20.7 minutes) on a clean clone of commit ea3008f with an empty HOME and no other run on the machine, against 1,640 s on 323bddc beside a detailed route of eight threads; most of it is a single-threaded repair inside global placement. |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make balance`, `make final`, `make views` | The flow stages of release 1.0, each saving its database in `build/kokopu_srs/`, and the hand-off views. A stage reruns when the content of its inputs changes. `DESIGN=kokopu_srs_north` builds the refit in `build/kokopu_srs_north/`. |
| `make signoff` | Release 1.1 from a clean checkout: the patched sources, both revisions' 1.0 stages to GDS, a SHA-256 comparison of their final databases with release 1.0's (`runs/release_1.0.sha256`; a revision that differs is signed off again at 1.0), both ECOs (by default routing every signal net again, `ECO_ROUTE=full`; `ECO_ROUTE=changed` routes only the changed nets, which has not converged) with their balance stage, views, ECO reports, whole `signoff run` and the project's own checks, then the refit's frozen-only logic check against the base's ECO, the pin comparison of the two ECO databases against `doc/pin_comparison.rst`, and the broken copies, which run beside the sign-off runs. Each detailed route and each whole sign-off run takes one lock in turn, for memory; global routing, repair, views and the own checks run outside it (`flow/heavy_lock.tcl`, `flow/heavy.sh`, which logs the lock's periods in `build/.heavy.lock.log`). R18 took 18,862 s (5 h 14 min) on a clean clone of 44d4981. |
| `make signoff-1.0` | Release 1.0's two-revision run, as R14 ran it (17,119 s). `make signoff-design DESIGN=...` does one revision. |
| `make overrun-source`, `make ci-overrun-bench` | The patched copy of the sources in `build/overrun/` (from `eco/overrun/overrun.patch`), and its bench, coverage and mutants. |
| `make pin-comparison` | Compares the ports of the two revisions' final databases and writes `doc/pin_comparison.rst`. |
| `make backend-checks`, `make backend-checks-bad` | The project's own checks on the final database, and each on a broken input. |
| `make cases` | Regenerates the bench's case files from the reference model. |

`build/` is a link to a folder outside the checkout in our working copies and an ordinary folder in CI.
