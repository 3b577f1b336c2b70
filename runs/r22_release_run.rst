R22: release run of 2.0 with the repair stage
=============================================

R22 is the release run of release 2.0 with the port repairs and a repair stage after the ECO stage's full reroute: ``make signoff THREADS=8 SIGNOFF_JOBS=14 SIGNOFF_FLAGS=--record`` in a clean clone under ``/var/cache`` whose build folder began empty, beside a copy of the project's locked files. The machine of R21 was replaced, and R21's build folder did not come back, so R22 starts from nothing.

What changed since R21
----------------------

- Hold margins (design review, case 42; specification, section Release 2.0, Margins). R21 applied the rule's 21 ps at the ECO stage, the last repair ahead of the full reroute, and its 10,321 buffers put the base's utilization at 53.8%, over its band. In R22 the ECO stage repairs hold to 12 ps, as the route stage does, and the last repair is a stage of its own after the full reroute (``flow/eco_repair.sh``, ``flow/eco_repair.tcl``, in ``repair/`` of each revision's build folder). It extracts the rerouted wires in one session, and in a second, on a clean copy of the database, repairs slew and capacitance (10% margins), setup to 0 ps and hold to 6 ps, legalizes only new and resized cells, and lists the nets whose pins or cells changed. Only those nets are routed again, by the ECO stage's rounds (``flow/eco_rounds_loop.sh``). The balance stage reads its database.
- The setup margins are unchanged: 22 ps at the route and ECO stages.
- The margins file is among the inputs of the tree, route and ECO stages, so every stage from the tree on runs again.

How far it got
--------------

Started at 14:54 UTC from commit 0bddb37. ``release-1.0-inputs`` passed, and ``make ports-bench-bad`` passed: on the sources without the RTL repairs exactly the runs restart and host_timing failed::

   FAIL  bench        15 of 17 items passed, 31 s
   ports-bench-bad: failed as expected, in runs host_timing restart

Synthesis and the base's floorplan came from an earlier start of the same commit's predecessor 5fd43ac in the same clone (started 14:34 UTC), which was stopped in placement at 14:53 UTC so that the run would start from the commit that wires the repair stage; their keys are the same at both commits.

Stage times and figures up to the landing (stage logs in the clone's build folder; slack on the stages' own parasitics at SS for setup and FF for hold):

.. list-table::
   :header-rows: 1

   * - Stage
     - Base
     - Refit
   * - Placement
     - 1,129 s
     - 1,142 s
   * - Tree
     - 935 s; setup +15.41 ps, hold +12.90 ps (6,160 hold buffers)
     - 831 s; setup +16.36 ps, hold +13.97 ps
   * - Route, after its repair on global routes
     - 3,340 s; setup +19.17 ps, hold +7.85 ps (81 hold buffers); detailed routing ended with 0 violations (peak 31.1 GB)
     - global routing and repair under way at landing

These equal R21's figures to the tenth of a picosecond that R21's record gives (R21: tree +15.4 / +12.9 ps and +16.4 / +14.0 ps, route +19.2 / +7.9 ps), as they should be: the tree, route and ECO margins of the two runs differ only in the ECO stage's hold margin, and the runs repeat at a fixed thread count.

The session's time ran out for this run: a full run of both revisions takes four and a half hours or more (R21), and the session's first change was made only at about 14:20 UTC. The run was still going when the session's work was landed and is ended by the session's stop. The base's ECO stage read -2.29 ps of setup and -2.90 ps of hold on its extraction before its repair (R21: -2.3 and -2.9 ps), and its hold repair at 12 ps found 125 endpoints and inserted 122 buffers, against 11,080 endpoints and 10,321 buffers at 21 ps in R21::

   margins: repair_timing -hold -hold_margin 12 -max_buffer_percent 10
   [INFO RSZ-0046] Found 125 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 122 hold buffers.

Its full reroute was still to come at landing, and the refit's route stage was under way. So the repair stage has not yet run on a routed database.

Open
----

- The repair stage's first run on a routed database: whether its rounds route its changed nets within six rounds, how many endpoints the full reroute leaves below 6 ps of hold and 0 ps of setup, and how far the new wires move setup.
- Every target of release 2.0 for both revisions, as in R21's record.
