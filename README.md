# Kokopu-SRS

Kokopu-SRS is the switch-resolution solver tile of a real-time power-electronics simulator for hardware-in-the-loop test. Each simulation step it solves the nodal equations of a 32-node converter subcircuit whose diodes and IGBTs are two-region piecewise-linear devices, re-evaluates every device's region, and repeats until the region pattern settles or an iteration cap is reached. The inverse of the conductance matrix is kept in FP32, and each region change is applied as a rank-one update. The tile is one flat ASAP7 block, `kokopu_srs`, at 900 MHz with 16 SRAM macros: four solve lanes with a fused multiply-add and three banks each, a device evaluator, an element unit for the inductor and capacitor companions, a probe buffer, a step sequencer, an AXI4-Lite host port, and a two-stage fabric pass-through on its own clock.

![Base revision of release 2.0 with the port repairs, spare cells marked, gates and ties in cyan and flops in magenta (R24)](runs/layout_v2_spares_r24.png)

![Refit (north) of release 2.0 with the port repairs, spare cells marked (R23N; R24N's final database is the same)](runs/layout_north_v2_spares_r23.png)

## Releases

**Release 1.0 is signed off. Release 1.1 is the current release: it passed every sign-off check in its release run but one goal, nets_rerouted, so its verdicts are `SIGNOFF OPEN`, not `SIGNOFF PASS`. Release 2.0, with four port repairs, is signed off in both revisions: its release run R24 ended `SIGNOFF PASS` for the refit and, after two pending rows that it made obsolete were removed, for the base, with both margins met (base setup +19.1 ps, hold +7.3 ps; refit +33.3 ps, +7.3 ps). Its release waits on the metal-only trial of each final database (specification, section Release 2.0): the base's passed (`SIGNOFF PASS kokopu_srs_v2_trial`), the refit's failed in its routing rounds (below), so release 1.1 stays the current release.**

| Release | What it is | Rebuilt by | State |
| --- | --- | --- | --- |
| 1.0 | Both revisions, base and refit (north), from rtl/ | `make signoff-1.0` | signed off (R14, commit e4fdfe4) |
| 1.1 | 1.0 with the step deadline, as an ECO on each 1.0 final database | `make signoff-1.1` | `SIGNOFF OPEN` on nets_rerouted (R18, commit 44d4981); final databases in `runs/release_1.1.sha256` |
| 2.0 | 1.1's design with four port repairs, placed and routed anew in both outlines, with spare cells and margin for metal-only changes | `make signoff` | `SIGNOFF PASS` in both revisions: R24 (commit 923e92f; the base's second sign-off run after commit 02ceb54 removed two obsolete pending rows); not released, since the refit's metal-only trial failed in its routing (R24NT) |

Release 2.0 changes nothing at the block's boundary. Its function is release 1.1's with four repairs of the run control and the status bits (interface note, section Changes from release 1.0), its ID (0x53525302) is 1.1's, and every port, pin shape and coordinate, both outlines, the clocks, port budgets, power pins and keep-outs are those of releases 1.0 and 1.1, so it drops into a 1.1 floorplan. Its GDS, netlist and views are new, and each revision carries 100 groups of spare cells (1,200 cells: scan flops on ungated clock leaves, NAND2, NOR2, AOI22, OAI22, XOR2, inverters and a buffer, inputs tied, outputs free) with every register within 30 um of a group, for later changes in metal alone (integration note, section Release 2.0). Such a change can neither resize nor swap a cell, so 2.0 targets a margin of +10 ps of setup at SS and +5 ps of hold at FF in each revision (specification, section Release 2.0).

## Release 2.0: R24

R24 (`runs/r24_release_run.rst`) is the release run of 2.0 with the port repairs, continued in R23's clean clone and build folder: `git pull` and again `make signoff THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record` at commit 923e92f. Every stage up to the ECO stage was kept by its key from R23 (`runs/r23_release_run.rst`, which built them from an empty build folder); the repair stage ran again in both revisions with two changes. A register more than 50 um from its leaf buffer moves to the nearest sibling leaf (R23's base had one fab_clk leaf reaching 112.3 um, at 69.1 ps of clock slew at TT against 60 ps), and a net that the repair left unchanged but that lost its wires to the incremental global route takes them back from the ECO stage's database (routing R23's three such nets by the rounds had grown to 116 nets in four rounds). The refit's repair stage gave R23N's database again, byte for byte.

| Target | Base, R24 | Refit, R24N |
| --- | --- | --- |
| core_clk 900 MHz at SS with 5% OCV; margin at least +10 ps | +19.1 ps (shift +75.3 ps) | +33.3 ps (shift +105.4 ps) |
| Hold at FF; margin at least +5 ps | +7.3 ps | +7.3 ps |
| core_clk and cfg_clk within 10 ps | -9.1 / +2.1 / +9.6 ps at SS / TT / FF | -0.8 / +2.9 / +3.9 ps |
| Clock slew at TT, at most 60 ps | 44.8 ps (0 of 16,333 pins over) | 37.8 ps |
| Routing, LVS, parasitics | pass: 0 of 131,012 nets open, 0 router violations | pass |
| Utilization within 2.5 points of 50% (refit 55.5%) | 50.9% | 57.0% |
| SLVT at most 28% of cells | 4.2% of 132,506 | 4.4% of 133,891 |
| Quiet step at most 340 cycles; pass at most 330 | 324; 321 | 324; 321 |
| Reset ports to handshake outputs | pass at SS, TT and FF (worst 393.1 ps against 500 ps) | pass (worst 444.1 ps) |
| IR drop within 3% | 1.22% | 0.97% |
| DRC, bench, gate-level simulation, mutants, equivalence, spare cells, scan shift, four-state, SRAM hold, comparison of the two | pass | pass |
| Sign-off verdict | `SIGNOFF PASS kokopu_srs_v2: 29 passed` (second run, after the two obsolete pending rows were removed; the first failed only on them) | `SIGNOFF PASS kokopu_srs_north_v2: 29 passed` |
| Metal-only trial | R24T: `SIGNOFF PASS kokopu_srs_v2_trial: 29 passed`, no cell added or moved, 3 nets routed again, setup, hold and clock pair equal to the base's | R24NT: **fail**, one short left after the six routing rounds beside the west edge; no sign-off run |

Every figure comes from R24: the sign-off command's from its runs with `--record` (`runs/signoff.csv`), the rest from the project's own checks in the same make. `make v2-checks-bad` passed on R24's final databases (30 broken inputs, each failing its check as expected, 07:17 to 07:32 UTC). Open: the refit's metal-only trial (record R24, section Metal-only trials); the clock gates' inputs, which sign-off's clock slew check does not count, read up to 72.5 ps at TT in the refit (record R24, section Noticed and left alone).

### R21 and R22

R22 (`runs/r22_release_run.rst`) is the release run with the repair stage (specification, section Release 2.0, Margins): the route and ECO stages repair hold to 12 ps, and after the ECO stage's full reroute a repair stage repairs setup to 0 ps and hold to 6 ps on the rerouted wires and routes again only the nets that it changed. It was started from commit 0bddb37 in a clean clone with an empty build folder, and was in the base's ECO stage when this work was landed. Its figures up to there repeat R21's (tree and route stages, record R22), and its ECO stage's hold repair at 12 ps inserted 122 buffers where R21's at 21 ps inserted 10,321; the repair stage has not yet run on a routed database. The table below is R21's.

R21 (`runs/r21_release_run.rst`) is 2.0's release run with the four port repairs (interface note, section Changes from release 1.0), the reset-output check and the hold margins of the specification's rule: one `make signoff THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record` in a clean clone beside the locked files, first started from commit c1ac515 with an empty build folder and restarted from commit e754add after its route stage's hold repair at 21 ps proved too slow (the record gives both starts). **R21 did not reach a verdict in this session: when the work was landed, the base's whole sign-off run was under way (every group that had ended passed) and the refit's ECO stage was waiting for the lock. So no layout with the port repairs is signed off yet, and the table below gives what R21 measured up to there.** The last signed-off 2.0 base, R20's, has the sources before the repairs.

| Target | Base, R21 | Refit, R21N |
| --- | --- | --- |
| core_clk 900 MHz at SS with 5% OCV; margin at least +10 ps | +28.5 ps (func), +69.7 ps (shift) on the balance stage's own extraction; sign-off's slack group passed (45 items) | not reached (-15.9 ps before the ECO repair) |
| Hold at FF, every mode; margin at least +5 ps | +17.2 ps on the balance stage's extraction; the ECO stage repaired 11,080 endpoints to 21 ps with 10,321 buffers | not reached; 8,305 endpoints, 8,113 buffers |
| core_clk and cfg_clk balanced (at most 10 ps apart) | -5.7 / +6.2 ps at SS / FF (balance stage) | not reached |
| Routing, DRC, LVS | route and ECO stages 0 violations; sign-off's drc and lvs groups passed | route stage: 0 violations |
| Utilization within 2.5 points of 50% (refit 55.5%) | **fails: 53.8%** (142,700 cells, 18,765.7 um2), from the ECO's hold buffers (+4.2% of cell area) | not measured; +3.3%, near 59% |
| SLVT at most 28% of cells | 3.9% | not reached |
| Quiet step at most 340 cycles; pass at most 330 | 324; 321 (bench on the repaired sources) | same RTL |
| Bench, coverage, mutants, equivalence, gate-level simulation | sign-off's groups passed (bench 17 items, gatesim 24); the two new runs fail without the repairs (`make ports-bench-bad`, in R21) | same RTL |
| Reset port to handshake outputs within one period less the output delay | pass at SS and FF (worst 399.7 ps against 500 ps), run by hand on the final database | not run |
| IR drop, clock skew, spare cells, views, comparison of the two | not finished | not reached |
| Sign-off verdict | none (the run was ended by the session's stop) | none |

Every figure comes from the run named in its column: the sign-off command's from its runs with `--record` (`runs/signoff.csv`), the rest from the project's own checks in the same make.

What R21 showed, and where it went:

- The hold margin. The specification's rule (target plus the full reroute's shift, 21 ps) was applied at R21's ECO stage and cost about ten thousand hold buffers on scan hops in each revision, which broke the base's utilization band (record R21, section Hold margin). The specification now puts the last repair after the full reroute (the repair stage), with hold at 12 ps ahead of it; in R24 both revisions met +5 ps of hold in sign-off with utilization in band.
- The refit's margins, missed in R20N (setup -4.9 ps, hold +4.1 ps), are met in R23N and R24N.
- The reset-output check runs inside `make signoff` on both final layouts at SS, TT and FF since R23.

R20 (`runs/r20_release_run.rst`), the release run of 2.0 before the port repairs, with its refit continuation R20N, and R19 (`runs/r19_respin.rst`), the development build before it, are kept as records, as are the metal-only trials R19T and R20T (`runs/r19t_metal_trial.rst`, R20T in R20's record). Release 1.1's figures (R18) and release 1.0's (R14) are in `doc/release_notes.rst` and their run records. `make signoff-1.0` and `make signoff-1.1`, and release 1.1's ECO scripts behind them, stay in the tree outside `make signoff` and CI; they ran as released at commits e4fdfe4 (R14) and 44d4981 (R18), and since then only the comment of func.sdc's section RESETS changed among their inputs, which changes their stage keys but no command (they have not been run again). Releases 1.0 and 1.1 carry the four port faults that 2.0 repairs. LANES is 4: at the first synthesis the design came to three times the planned 50,000 cells, mostly in the FP32 multiply-add units, and two lanes would halve the solve rate and miss the specification's 340-cycle step bound, so the cell count stays open against the plan (120,439 cells at R21's synthesis). Nothing was padded or left out to move the count.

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

| Check | What it holds | Base, R14 (release 1.0; R19 for the spare cells) |
| --- | --- | --- |
| `tests/scan_shift.sh` | a shift through each of the eight chains of the final netlist, with no broken, reordered or inverted bit | pass, 8 chains (2,502 or 2,503 x 6 on core_clk, 517 on cfg_clk, 552 on fab_clk) |
| `tests/four_state.sh` | no control output unknown after either reset, in the RTL and the synthesized netlist (Icarus) | pass |
| `flow/check_utilization.tcl` | utilization within 2.5 points of 50% (refit 55.5%) | pass, 49.8% |
| `flow/check_slvt.py` | SLVT at most 28% of cells | pass, 4.2% |
| `flow/report_sram_hold.tcl` | hold at FF on every SRAM input pin after routing | pass, at least 8.4 ps |
| `tests/full_sweeps.sh` | every cycle of the reset and stop sweeps, which the bench samples | pass |
| `flow/check_floorplan.tcl` (CI) | outline, macros, pin sides, keep-outs, chains, routing layers and macro pins on M4 tracks on the placed database | pass in CI on the base; outline rule passes on the refit's floorplan |
| `flow/check_clock_pair.tcl` | core_clk and cfg_clk mean arrivals at their registers within 10 ps at SS, TT and FF, routed database with extracted parasitics | pass, -7.3 / +1.4 / +7.3 ps |
| `flow/check_spares.tcl` | count of spare cells by type against the spare list, every input tied by its group's tie cell, every output free, gates and ties dont_touch, flops on ungated core_clk or cfg_clk leaves and off the chains, every register within 30 um of a complete group | pass on R20 and R20N (largest distance 19.4 and 19.1 um); fails on a copy with a group removed and on one with a spare flop's SE open (R20's base) |
| `flow/views.tcl` read-backs | Liberty model against the block's port timing, LEF, GDS, netlist, SPEF and SDC each read back by a tool | pass; the model is within 0.44 ps of the block's own timing of the same 2,474 port figures without derates, at each of SS, TT and FF |
| `flow/compare_pins.tcl` | every port of the two revisions: west, east and south pins unmoved, north pins in order and exactly 11.88 um lower, none in the strip | pass on the two final databases (R14, R14N), 824 ports; the table is `doc/pin_comparison.rst`; in R14 it failed on a broken copy with five findings shown (irq a track short, probe_valid moved into the strip, two north pins swapped) |
| `flow/check_reset_outputs.tcl` | each reset port to the handshake outputs of its domain (step_in_ready, probe_valid, the AXI4-Lite ready and valid outputs, irq, pt_out_ctrl) with preset and clear arcs timed, within one period of the output's clock less its output delay, at SS, TT and FF (release 2.0) | see Release 2.0 |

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
| `make ci` | The test command: lock, design and bench checks, coverage and mutants of release 1.0 and of release 2.0's sources (1.1's patch with the port repairs and their tests) side by side, the model's own checks, and release 2.0's base through global placement with its spare cells, `signoff run --early` on the placed database and the floorplan check. CI took 1,659 s at the landing of commit df59439; most of the flow's time is a single-threaded repair inside global placement. |
| `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make eco`, `make balance`, `make final`, `make views` | The flow stages of release 1.0, each saving its database in `build/kokopu_srs/`, and the hand-off views. A stage reruns when the content of its inputs changes. `DESIGN=kokopu_srs_north` builds the refit in `build/kokopu_srs_north/`. |
| `make signoff` | Release 2.0 from a clean checkout: every input of release 1.0's stage keys against its checksum (`runs/release_1.0_inputs.sha256`), the sources of 2.0 (1.1's patch, then `eco/ports/ports.patch` and `eco/ports/bench.patch`, in `build/v2/`), the broken copy of the port repairs' tests (`make ports-bench-bad`), both revisions of 2.0 side by side to GDS (the 1.0 flow's stages from the 1.0 synthesis script, placement with spare cells, the 2.0 repair margins, the ECO stage's rounds that route again only the nets of violations left by its full reroute, the repair stage after that reroute, and the 2.0 balance stage), their whole `signoff run`, views and own checks with the spare-cell and reset-output checks, and the comparison of the two (the refit's frozen-only logic check against the base, the pin comparison against `doc/pin_comparison.rst`, and the broken copies). Each detailed route and each whole sign-off run takes one lock in turn, for memory (`flow/heavy_lock.tcl`, `flow/heavy.sh`, which log the lock's periods in `build/.heavy.lock.log`). |
| `make metal-trial-base`, `make metal-trial-north` | The metal-only trial on a copy of each revision's 2.0 final database: one spare buffer put into one net, only the changed nets routed, a whole sign-off run (`signoff/kokopu_srs_v2_trial.toml`, `signoff/kokopu_srs_north_v2_trial.toml`), and the clock pair on its own extraction. Not part of `make signoff`. |
| `make signoff-1.1` | Release 1.1 as released: both revisions' 1.0 stages to GDS, a stop if a 1.0 final database differs from release 1.0's SHA-256 (`runs/release_1.0.sha256`), both ECOs with their whole sign-off runs and own checks, the comparison of the two ECO databases, and the ECO databases against release 1.1's SHA-256 (`runs/release_1.1.sha256`). R18 took 18,862 s (5 h 14 min) on a clean clone of 44d4981 as `make signoff`. |
| `make signoff-1.0` | Release 1.0's two-revision run, as R14 ran it (17,119 s). `make signoff-design DESIGN=...` does one revision. |
| `make v2-source`, `make ci-v2-bench`, `make ports-bench-bad` | Release 2.0's copy of the sources in `build/v2/`, its bench, coverage and mutants, and the port repairs' tests on a copy without the RTL repairs (`build/v2_unrepaired/`), where exactly the runs restart and host_timing must fail. |
| `make overrun-source`, `make ci-overrun-bench` | Release 1.1's patched copy of the sources in `build/overrun/` (from `eco/overrun/overrun.patch`), which release 1.1's ECO builds, and its bench, coverage and mutants. Outside CI and `make signoff`. |
| `make release-1.0-inputs`, `make release-sum-bad` | The 1.0 stage inputs against their checksums, and the 1.1 target's comparison failing on a 1.0 database with one changed byte. |
| `make pin-comparison` | Compares the ports of the two revisions' final databases and writes `doc/pin_comparison.rst`. |
| `make backend-checks`, `make backend-checks-bad` | The project's own checks on the final database, and each on a broken input. |
| `make v2-checks-bad` | `make backend-checks-bad`, `make check-spares-bad` and `make reset-outputs-bad` on both 2.0 final databases, after `make signoff` (not part of it). |
| `make check-spares`, `make check-spares-bad`, `make spare-map` | The spare-cell check on a 2.0 final database, its two broken copies (a group removed, a spare flop's SE left open), and the layout picture with the spare cells marked. |
| `make cases` | Regenerates the bench's case files from the reference model. |

`build/` is a link to a folder outside the checkout in our working copies and an ordinary folder in CI.
