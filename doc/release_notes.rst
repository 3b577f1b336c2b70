Kokopu-SRS release notes
========================

Release 1.0 (not yet made)
--------------------------

Release 1.0 is to hold both revisions of the block, ``kokopu_srs`` (base, die 297.054 x 149.580 um) and ``kokopu_srs_north`` (refit, die 297.054 x 137.700 um), signed off from one clean ``make signoff`` on the release commit, with their hand-off views from ``make views`` and the pin comparison of the two. That run has not been made, so there is no release commit yet, and no figure below is a release figure.

What 1.0 contains
~~~~~~~~~~~~~~~~~

- The RTL of the tile (``rtl/``), its specification, interface note, accuracy study and design review (``doc/``), and the reference model with its case generator (``model/``).
- The testbench (``tb/``) and its runs in the sign-off command's bench, coverage and mutant checks, and the project's own checks (``tests/``, ``flow/check_*``).
- The flow from RTL to GDS (``flow/``, ``constraints/``): synthesis, floorplan with scan, placement, clock trees, routing, the ECO and balance stages, GDS, and the views (GDS, LEF abstract, Liberty model at SS, TT and FF in func mode, final netlist, SPEF at each corner, SDC of each mode). Both revisions come from the same scripts, the revision being chosen by ``REVISION``.
- The sign-off configurations of both revisions (``signoff/``), which include the specification's locked limits.
- ``doc/integration.rst`` for the chip integrator, and ``doc/pin_comparison.rst``, written by ``make pin-comparison`` from the two final databases.

Where the figures stand
~~~~~~~~~~~~~~~~~~~~~~~

- Base revision: signed off in R12b (commit 2b3672c), ``SIGNOFF PASS kokopu_srs``, with every project check passing and every broken input failing its check. Setup +27.0 ps at SS (func) and +17.0 ps (shift), hold +4.7 ps at FF, 0 pins over the slew limit, clock pair within 7.3 ps at every corner, IR drop 0.81%, 91.4 mW on the workload, die 44,433 um2. R12b reused R12's databases from synthesis to the ECO stage, so this PASS did not come from one command on an empty build folder.
- Refit: built to its final database in R12N; its sign-off run ended ``SIGNOFF FAIL kokopu_srs_north``, failed frozen (the scan chains are stitched in a new order, 14,936 SI inputs differ from the base) and clocks (one clock pin at 77.1 ps against 60 ps at TT). Setup +4.9 ps, hold +5.8 ps, routing, DRC and LVS pass, die 40,904 um2. The pin comparison of the two final databases passes.

Open items
~~~~~~~~~~

- Refit: stitch its scan chains in the base's order, and repair the clock pin ``u_element.kind_pipe[4]`` (77.1 ps), then sign it off.
- The release run: one ``make signoff`` of both revisions from a clean checkout has not run. Its serial part (four detailed routes and two sign-off runs of about an hour each at eight threads, one at a time for memory) comes to six to seven hours.
- Cell count: about 120,000 cells at LANES = 4 against the plan's 50,000 (specification, size section). Two lanes would miss the 340-cycle step bound.
- The ECO round routes every signal net again (about an hour at eight threads). Three attempts at routing only the edits failed (R10 and R12 records).
- The rtl check proves 16,372 of 16,384 registers; 12 compare points of the probe buffer rest on 20,000 random cycles.
- The SRAMs have only a typical view, so every timing and power figure through a macro is an estimate.
- CI takes about 25 minutes against an aim of 20; most of it is a single-threaded repair inside timing-driven global placement.
- The tree stage's cfg_clk pad chain ends in a BUFx2 that drives a long net to the root, which is why the pair is balanced again after routing.
