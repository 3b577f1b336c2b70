Kokopu-SRS release notes
========================

Release 1.0
-----------

Release 1.0 holds both revisions of the block, ``kokopu_srs`` (base, die 297.054 x 149.580 um) and ``kokopu_srs_north`` (refit, die 297.054 x 137.700 um), with their hand-off views from ``make views`` and the pin comparison of the two. Its figures come from the release run R14, one ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean checkout of commit e4fdfe4 with an empty build folder (``runs/r14_release_run.rst``). Both revisions ended ``SIGNOFF PASS`` in that run, and every project check passed on both.

What 1.0 contains
~~~~~~~~~~~~~~~~~

- The RTL of the tile (``rtl/``), its specification, interface note, accuracy study and design review (``doc/``), and the reference model with its case generator (``model/``).
- The testbench (``tb/``) and its runs in the sign-off command's bench, coverage and mutant checks, and the project's own checks (``tests/``, ``flow/check_*``).
- The flow from RTL to GDS (``flow/``, ``constraints/``): synthesis, floorplan with scan, placement, clock trees, routing, the ECO and balance stages, GDS, and the views (GDS, LEF abstract, Liberty model at SS, TT and FF in func mode, final netlist, SPEF at each corner, SDC of each mode). Both revisions come from the same scripts, the revision being chosen by ``REVISION``.
- The sign-off configurations of both revisions (``signoff/``), which include the specification's locked limits.
- ``doc/integration.rst`` for the chip integrator, and ``doc/pin_comparison.rst``, written by ``make pin-comparison`` from the two final databases.

Figures
~~~~~~~

- Base revision: ``SIGNOFF PASS kokopu_srs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``. Setup +27.0 ps at SS (func) and +17.0 ps (shift), hold +4.7 ps at FF, 0 pins over the slew limit, worst clock pin slew 39.9 ps, clock pair within 7.3 ps at every corner, IR drop 0.81%, 91.4 mW on the workload, die 44,433 um2, utilization 49.8%. The databases are the same as those of R13 and R12b.
- Refit: ``SIGNOFF PASS kokopu_srs_north: 29 passed; not applicable: antenna, rebuilt, levels, faults, record``. Setup +3.9 ps at SS (func) and +116.6 ps (shift), hold +2.7 ps at FF, 0 pins over the slew limit, worst clock pin slew 39.4 ps, clock pair within 6.3 ps at every corner, IR drop 1.06%, 91.8 mW, die 40,904 um2, utilization 55.4%. [frozen] ports, logic and pin order pass against the base's final database of the same run.
- The pin comparison of the two final databases passes for all 824 ports, and fails on a broken copy.
- The Liberty models read back within 0.44 ps (base) and 0.54 ps (refit) of the block's own timing of the same 2,474 port figures at each corner.

Changes since R13
~~~~~~~~~~~~~~~~~

- The balance stage gives the cells of each hold path still below zero at FF after the last routing their RVT twins of the same footprint, from the launching register on, which changes no wire. In the refit this took three flops of lane 2's multiply-add to RVT and its hold from -6.0 ps to +2.7 ps. The base had no such path and its databases did not change.
- Detailed routing takes 14 threads under the lock, which shortened the two-revision run by about 53 minutes (17,119 s against 20,279 s).

Open items
~~~~~~~~~~

- Cell count: about 120,000 cells at LANES = 4 against the plan's 50,000 (specification, size section). Two lanes would miss the 340-cycle step bound.
- Hold at FF is thin in both revisions: +4.7 ps in the base at a port input and +2.7 ps in the refit. The refit's margin rests on the balance stage's RVT swaps, which are measured on the flow's extraction; it gave the sign-off figure to 0.1 ps on the refit's worst paths.
- The ECO round routes every signal net again (33 to 39 minutes at 14 threads in R14). Three attempts at routing only the edits failed (R10 and R12 records).
- The two-revision ``make signoff`` took 17,119 s (4 hours 45 minutes) in R14, most of it in the four detailed routes and two sign-off runs that take one lock in turn for memory.
- The rtl check proves 16,372 of 16,384 registers; 12 compare points of the probe buffer rest on 20,000 random cycles.
- The SRAMs have only a typical view, so every timing and power figure through a macro is an estimate.
- CI takes about 24 minutes against an aim of 20; most of it is a single-threaded repair inside timing-driven global placement.
- The tree stage's cfg_clk pad chain ends in a BUFx2 that drives a long net to the root, which is why the pair is balanced again after routing. In the refit the ECO stage's two pads moved the pair from +37.8 ps to -31.1 ps at SS once routed, and the balance stage brought it back to +5.0 ps. The pads' legalized placement was not read.
- ``make backend-checks-bad`` is not part of ``make signoff``. It ran on the final databases of R14 and R14N by hand, where every broken input failed.
