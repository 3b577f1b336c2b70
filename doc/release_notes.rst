Kokopu-SRS release notes
========================

Release 1.0 (not yet made)
--------------------------

Release 1.0 is to hold both revisions of the block, ``kokopu_srs`` (base, die 297.054 x 149.580 um) and ``kokopu_srs_north`` (refit, die 297.054 x 137.700 um), signed off from one clean ``make signoff`` on the release commit, with their hand-off views from ``make views`` and the pin comparison of the two. The release run R13 (commit ca04109) signed off the base and left the refit three hold endpoints short, so 1.0 is not made yet. Every figure below is R13's.

What 1.0 contains
~~~~~~~~~~~~~~~~~

- The RTL of the tile (``rtl/``), its specification, interface note, accuracy study and design review (``doc/``), and the reference model with its case generator (``model/``).
- The testbench (``tb/``) and its runs in the sign-off command's bench, coverage and mutant checks, and the project's own checks (``tests/``, ``flow/check_*``).
- The flow from RTL to GDS (``flow/``, ``constraints/``): synthesis, floorplan with scan, placement, clock trees, routing, the ECO and balance stages, GDS, and the views (GDS, LEF abstract, Liberty model at SS, TT and FF in func mode, final netlist, SPEF at each corner, SDC of each mode). Both revisions come from the same scripts, the revision being chosen by ``REVISION``.
- The sign-off configurations of both revisions (``signoff/``), which include the specification's locked limits.
- ``doc/integration.rst`` for the chip integrator, and ``doc/pin_comparison.rst``, written by ``make pin-comparison`` from the two final databases.

Where the figures stand
~~~~~~~~~~~~~~~~~~~~~~~

R13 was one ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean checkout of commit ca04109 with an empty build folder. It built both revisions, their views and sign-off runs, the project's own checks and the pin comparison with no step done by hand (``runs/r13_release_run.rst``).

- Base revision: ``SIGNOFF PASS kokopu_srs``, with every project check passing. Setup +27.0 ps at SS (func) and +17.0 ps (shift), hold +4.7 ps at FF, 0 pins over the slew limit, clock pair within 7.3 ps at every corner, IR drop 0.81%, 91.4 mW on the workload, die 44,433 um2.
- Refit: ``SIGNOFF FAIL kokopu_srs_north``, 28 passed, failed slack: hold at FF misses by 6.0 ps on three scan inputs of lane 3 (-6.0, -3.3 and -0.6 ps). Setup +3.9 ps at SS (func) and +116.6 ps (shift), 0 pins over the slew limit, worst clock pin slew 39.4 ps, IR drop 1.06%, 91.8 mW, die 40,904 um2. frozen (the base's netlist and chain order) and clocks, which failed R12N, pass. The pin comparison of the two final databases passes for all 824 ports.

Open items
~~~~~~~~~~

- Refit hold: three scan inputs of lane 3, fed from lane 2's multiply-add 58 um away in the base's chain order, miss hold at FF by up to 6.0 ps after the ECO stage's full reroute (``signoff/pending``). A hold margin in the ECO stage for such hops, or a hold round after the reroute that routes only the new nets, reruns the refit from its ECO stage.
- Cell count: about 120,000 cells at LANES = 4 against the plan's 50,000 (specification, size section). Two lanes would miss the 340-cycle step bound.
- The ECO round routes every signal net again (40 to 46 minutes at 12 threads in R13). Three attempts at routing only the edits failed (R10 and R12 records).
- The two-revision ``make signoff`` took 5 hours 38 minutes (20,279 s) in R13, most of it in the four detailed routes and two sign-off runs that take one lock in turn for memory.
- The rtl check proves 16,372 of 16,384 registers; 12 compare points of the probe buffer rest on 20,000 random cycles.
- The SRAMs have only a typical view, so every timing and power figure through a macro is an estimate.
- CI takes about 24 minutes against an aim of 20; most of it is a single-threaded repair inside timing-driven global placement.
- The tree stage's cfg_clk pad chain ends in a BUFx2 that drives a long net to the root, which is why the pair is balanced again after routing. In the refit the ECO stage's two pads moved the pair from +37.8 ps to -31.1 ps at SS once routed, and the balance stage brought it back to +5.0 ps.
