# Kokopu-SRS

Kokopu-SRS is the switch-resolution solver tile of a real-time power-electronics simulator for hardware-in-the-loop test. Each simulation step it solves the nodal equations of a 32-node converter subcircuit whose diodes and IGBTs are two-region piecewise-linear devices, re-evaluates every device's region, and repeats until the region pattern settles or an iteration cap is reached. The inverse of the conductance matrix is kept in FP32, and each region change is applied as a rank-one update. The tile is one flat ASAP7 block, `kokopu_srs`, at 900 MHz with 16 SRAM macros: four solve lanes with a fused multiply-add and three banks each, a device evaluator, an element unit for the inductor and capacitor companions, a probe buffer, a step sequencer, an AXI4-Lite host port, and a two-stage fabric pass-through on its own clock.

![Routed design](runs/layout_routed.png)

## Targets and results

Not signed off. The base revision has been taken to GDS and through a whole `signoff run` in both modes at SS, TT and FF: R08 on the netlist of commit 526ff58, and R09 on the current RTL with the ECO stage (commit 97a81c6). What still fails stands in `signoff/pending`, and a second whole run of R09's database with that list in place ended `SIGNOFF OPEN kokopu_srs (not signed off): 27 passed; open: rtl, electrical`. Figures name the run (records in `runs/`).

| Target | Measured | Run |
| --- | --- | --- |
| core_clk 900 MHz at SS with 5% OCV, after routing, sign-off parasitics | +13.8 ps (func, SS); +59.9 ps in shift mode at SS | R09 |
| Hold at FF, every mode | +3.7 ps (FF, both modes); SRAM inputs at least 9.8 ps | R09 |
| cfg_clk (core_clk / 2) and fab_clk 1.0 GHz | every path of both clocks within the setup and hold figures above | R09 |
| Slew, capacitance, fanout | 25 pins over the 320 ps slew limit at SS, worst 370.7 ps; in `signoff/pending` | R09 |
| Quiet step at most 340 cycles | 324 (workload run), 338 worst case (16 sources on one node) | bench, R09 |
| Update pass or re-solve at most 330 cycles | 321 | bench, R09 |
| About 50,000 cells | 119,880 cells at synthesis (111,889 logic cells), 128,790 placed | R09 |
| 50% utilization of the area free of macros and halos | 49.1% (own definition, below) | R09 |
| SLVT at most 28% of cells | 4.3% of 128,790 cells | R09 |
| Static IR drop at most 3% per rail | 1.09% (7.6 mV), static, at the workload power of 91.1 mW, of which 60.5 mW is the macros' stated power | R09 |
| Bench, coverage and mutants | 9 runs pass; 99.2% lines, 98.2% branches; 96.7% and 80% of mutants caught | R09 |
| Equivalence, RTL match, gate-level simulation, crossings | equiv, gatesim and crossings pass; the RTL match fails on register naming of one array (`signoff/pending`) | R09 |
| DRC, LVS, routing | 0 router violations, no DRC marker beyond the classes that stock blocks break (90 of 450 windows), LVS by tracing passes | R09 |

LANES is 4. At the first synthesis the design came to three times the planned 50,000 cells, mostly in the FP32 multiply-add units. On the RTL of commit 43a66ea the same synthesis gave 122,320 cells at LANES = 4 and 106,625 at LANES = 2 (R01). Two lanes would come nearer 50,000, but they halve the solve rate and give 577-cycle quiet steps, which miss the specification's 340-cycle step bound. We therefore keep four lanes, and the cell count stays open against the plan.

The SRAMs have only a typical timing view, so every timing and power figure on a path through a macro is an estimate.

### Outline

Measured on the final database of R09 by `flow/check_utilization.tcl`, which takes utilization as placed standard-cell area (taps and buffers included, fill excluded) over the core area less the macros and their halos.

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

The project's own checks stand beside `signoff` for what it does not measure. Each runs in `make signoff` and fails it on a miss, and each has a target that shows it failing on a broken input (`make backend-checks-bad`, `make check-floorplan-bad`).

| Check | What it holds | R09 |
| --- | --- | --- |
| `tests/scan_shift.sh` | a shift through each of the eight chains of the final netlist, with no broken, reordered or inverted bit | pass, 8 chains (2,503 x 6 on core_clk, 517 on cfg_clk, 552 on fab_clk) |
| `tests/four_state.sh` | no control output unknown after either reset, in the RTL and the synthesized netlist (Icarus) | pass |
| `flow/check_utilization.tcl` | utilization within 2.5 points of 50% | pass, 49.1% |
| `flow/check_slvt.py` | SLVT at most 28% of cells | pass, 4.3% |
| `flow/report_sram_hold.tcl` | hold at FF on every SRAM input pin after routing | pass, at least 9.8 ps |
| `tests/full_sweeps.sh` | every cycle of the reset and stop sweeps, which the bench samples | pass |
| `flow/check_floorplan.tcl` (CI) | macros, pin sides, keep-outs, chains, routing layers and macro pins on M4 tracks on the placed database | pass |

`flow/report_clocks.tcl` reports skew and insertion delay by clock and the skew between core_clk and cfg_clk at each corner, and `flow/congestion_map.tcl` draws the global router's usage from the routed database (`runs/congestion_routed.png`). The SDC sets no clock-path transition limit, so no clock slew script is needed beyond sign-off's own clock check.

## Documents

- `doc/specification.rst`: function, solver arithmetic, units, pipeline and latency, memories, clocks and resets, modes, floorplan and budgets.
- `doc/interface.rst`: ports, registers, tables, frames, run control, resets and the outcome of requests that meet.
- `doc/design_review.rst`: the review findings with their fixes and covering tests.
- `doc/accuracy.rst`: the FP32 accuracy study of the rank-one updates.
- `doc/testbench.rst`: the testbench and its runs.
- `runs/`: the table of runs and a record of each run that decided something.

## Building and testing

The project needs the `signoff` command of this machine (the sign-off checks), Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3.11 and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Nothing of the kit is copied into the repository.

| Command | What it does |
| --- | --- |
| `make ci` | The test command: lock, design and bench checks, mutants, the model's own checks, the flow through global placement, `signoff run --early` on the placed database and the floorplan check. |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make final` | The flow stages, each saving its database in `build/kokopu_srs/`. A stage reruns when the content of its inputs changes. |
| `make signoff` | Every stage to GDS from a clean checkout, ECO included, then the whole `signoff run` and the project's own checks, at eight threads. It takes about three hours. |
| `make backend-checks`, `make backend-checks-bad` | The project's own checks on the final database, and each on a broken input. |
| `make cases` | Regenerates the bench's case files from the reference model. |

`build/` is a link to a folder outside the checkout in our working copies and an ordinary folder in CI.
