# Kokopu-SRS

Kokopu-SRS is the switch-resolution solver tile of a real-time power-electronics simulator for hardware-in-the-loop test. Each simulation step it solves the nodal equations of a 32-node converter subcircuit whose diodes and IGBTs are two-region piecewise-linear devices, re-evaluates every device's region, and repeats until the region pattern settles or an iteration cap is reached. The inverse of the conductance matrix is kept in FP32, and each region change is applied as a rank-one update. The tile is one flat ASAP7 block, `kokopu_srs`, at 900 MHz with 16 SRAM macros: four solve lanes with a fused multiply-add and three banks each, a device evaluator, an element unit for the inductor and capacitor companions, a probe buffer, a step sequencer, an AXI4-Lite host port, and a two-stage fabric pass-through on its own clock.

![Routed design](runs/layout_routed.png)

## Targets and results

Not signed off. The latest whole sign-off run is R10 (commit 93058e1), on the current RTL with the fixed outline, the ECO stage and the clock balance stage. It ended `SIGNOFF FAIL kokopu_srs (not signed off): 23 passed; failed: routing, drc, lvs, electrical, record; open: rtl`. Routing, DRC and LVS failed because the flow's own extraction had stripped the router's patch wires from the database before it was written. Commit 4f40513 writes the database before extracting. On it, R11 repeated the ECO and balance stages and passed routing, DRC, LVS, electrical and slack in a partial `signoff run`; R11 has had no whole run yet, so nothing is signed off. Electrical failed only on pending rows that R10 made obsolete. Figures name the run (records in `runs/`).

| Target | Measured | Run |
| --- | --- | --- |
| core_clk 900 MHz at SS with 5% OCV, after routing, sign-off parasitics | +2.1 ps (func, SS); +68.5 ps in shift mode at SS | R10 |
| Hold at FF, every mode | +1.9 ps (FF, both modes) | R10 |
| cfg_clk (core_clk / 2) and fab_clk 1.0 GHz | every path of both clocks within the setup and hold figures above | R10 |
| core_clk and cfg_clk balanced (at most 10 ps apart at the registers) | -0.2 ps (SS), +1.8 ps (TT), +1.9 ps (FF) | R10 |
| Slew, capacitance, fanout | 0 pins over at every corner in both modes | R10 |
| Quiet step at most 340 cycles | 324 (workload run), 338 worst case (16 sources on one node) | bench, R10 |
| Update pass or re-solve at most 330 cycles | 321 | bench, R10 |
| About 50,000 cells | 119,671 cells at synthesis (111,806 logic cells), 129,068 placed | R10 |
| Die area at most 44,440 um2 | 44,433 um2 (297.054 x 149.580 um) | R10 |
| 50% utilization of the area free of macros and halos | 49.1% on R09's final database (own definition, below); R10's own checks did not run | R09 |
| SLVT at most 28% of cells | 4.3% | R09 |
| Static IR drop at most 3% per rail | 1.05% (7.4 mV), static, at the workload power of 91.0 mW, of which 60.5 mW is the macros' stated power | R10 |
| Bench, coverage and mutants | every run passes; 99.2% lines, 98.2% branches; 96.7% and 80% of mutants caught | R10 |
| Equivalence, RTL match, gate-level simulation, crossings | equiv, gatesim and crossings pass; the RTL match fails on 47 registers of the divider (`signoff/pending`) | R10 |
| DRC, LVS, routing | pass (partial sign-off run); R10 failed all three on wires stripped of their patches (45,370 router markers) | R11, R10 |

LANES is 4. At the first synthesis the design came to three times the planned 50,000 cells, mostly in the FP32 multiply-add units. On the RTL of commit 43a66ea the same synthesis gave 122,320 cells at LANES = 4 and 106,625 at LANES = 2 (R01). Two lanes would come nearer 50,000, but they halve the solve rate and give 577-cycle quiet steps, which miss the specification's 340-cycle step bound. We therefore keep four lanes, and the cell count stays open against the plan. Nothing was padded or left out to move the count.

The refit (`kokopu_srs_north`, die 297.054 x 137.700 um) has been floorplanned, placed and given its clock tree from the same netlist (R10N). Its routing was stopped for lack of memory beside R10's sign-off run, so it has no final database, views or sign-off yet. The specification's Refit floorplan section describes it.

The SRAMs have only a typical timing view, so every timing and power figure on a path through a macro is an estimate.

### Outline

The outline is fixed in `flow/setup.tcl` at these boxes, and the floorplan check fails on any other. Measured on the final database of R09 by `flow/check_utilization.tcl`, which takes utilization as placed standard-cell area (taps and buffers included, fill excluded) over the core area less the macros and their halos.

| Figure | Value |
| --- | --- |
| Die | 297.05 x 149.58 um, 44,433.3 um2 |
| Core | 294.89 x 147.42 um, 43,473.3 um2 |
| Macros | 7,194.1 um2 |
| Halos (1 um) | 1,429.0 um2 |
| Area free of macros and halos | 34,850.1 um2 |
| Standard cells (taps and buffers included, fill excluded) | 17,122.8 um2 |
| Utilization | 49.1% |

The sign-off command reports 55.9% under its own definition of utilization. These figures set the depth of the north strip at RTL freeze.

### Own checks

The project's own checks stand beside `signoff` for what it does not measure. Each runs in `make signoff` and fails it on a miss, and each has a target that shows it failing on a broken input (`make backend-checks-bad`, `make check-floorplan-bad`). The results below are R09's, except where a row names R10, because R10's own checks did not run (its record says why).

| Check | What it holds | R09 |
| --- | --- | --- |
| `tests/scan_shift.sh` | a shift through each of the eight chains of the final netlist, with no broken, reordered or inverted bit | pass, 8 chains (2,503 x 6 on core_clk, 517 on cfg_clk, 552 on fab_clk) |
| `tests/four_state.sh` | no control output unknown after either reset, in the RTL and the synthesized netlist (Icarus) | pass |
| `flow/check_utilization.tcl` | utilization within 2.5 points of 50% | pass, 49.1% |
| `flow/check_slvt.py` | SLVT at most 28% of cells | pass, 4.3% |
| `flow/report_sram_hold.tcl` | hold at FF on every SRAM input pin after routing | pass, at least 9.8 ps |
| `tests/full_sweeps.sh` | every cycle of the reset and stop sweeps, which the bench samples | pass |
| `flow/check_floorplan.tcl` (CI) | outline, macros, pin sides, keep-outs, chains, routing layers and macro pins on M4 tracks on the placed database | pass; outline rule passes on R10 and on the refit's floorplan |
| `flow/check_clock_pair.tcl` | core_clk and cfg_clk mean arrivals at their registers within 10 ps at SS, TT and FF, routed database with extracted parasitics | R10: the clock report gives -0.2, +1.8 and +1.9 ps; R09 fails at every corner (+24.8, +23.6, +22.2 ps) |
| `flow/views.tcl` read-backs | Liberty model against the block's port timing, LEF, GDS, netlist, SPEF and SDC each read back by a tool | R10: every read-back passes, model within 0.48 ps of the block without derates |
| `flow/compare_pins.tcl` | every port of the two revisions: west, east and south pins unmoved, north pins in order and exactly 11.88 um lower, none in the strip | tested on a synthetic refit only; the refit has no final database yet |

`flow/report_clocks.tcl` reports skew and insertion delay by clock and by sink group (ungated and gated flops, clock gates, SRAM clock pins, port registers) at each corner, and `flow/congestion_map.tcl` draws the global router's usage from the routed database (`runs/congestion_routed.png`). The SDC sets no clock-path transition limit, so no clock slew script is needed beyond sign-off's own clock check.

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
| `make ci` | The test command: lock, design and bench checks, mutants, the model's own checks, the flow through global placement, `signoff run --early` on the placed database and the floorplan check. The bench group runs beside the flow, and CI took 26.4 minutes on six shared cores (`runs/ci_time.rst`); most of it is a single-threaded repair inside global placement. |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make balance`, `make final`, `make views` | The flow stages, each saving its database in `build/kokopu_srs/`, and the hand-off views. A stage reruns when the content of its inputs changes. `DESIGN=kokopu_srs_north` builds the refit in `build/kokopu_srs_north/`. |
| `make signoff` | Every stage to GDS from a clean checkout, ECO and balance included, then the views, the whole `signoff run` and the project's own checks. It takes about four hours at eight threads. It has not yet run as one command from an empty build folder: R10's stages ran one by one on the commits that its record names. |
| `make pin-comparison` | Compares the ports of the two revisions' final databases and writes `doc/pin_comparison.rst`. |
| `make backend-checks`, `make backend-checks-bad` | The project's own checks on the final database, and each on a broken input. |
| `make cases` | Regenerates the bench's case files from the reference model. |

`build/` is a link to a folder outside the checkout in our working copies and an ordinary folder in CI.
