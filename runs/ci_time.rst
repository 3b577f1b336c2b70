CI wall time: the bench group beside the flow
=============================================

Commit 70494cc, from an empty build folder, with an empty HOME. ``make ci`` ran the model checks, then the bench group (``signoff run --only lock,design,bench,coverage,mutants``), then the flow through placement with its reports, ``check-floorplan``, ``check-floorplan-bad`` and ``signoff run --early``, one after the other.

Both runs below were made on the 15-core machine while a place-and-route run at eight threads shared it (load average 10 to 13). We therefore held every process of each run to a set of six CPUs (``taskset -c 0-5``). The first run used six threads for the flow and ``-j 6`` for the bench group. The second ran ``.ci/run`` as changed here, with ``THREADS=3`` and ``BENCH_THREADS=3``, which gave the flow and the bench group three threads each.

Where the time went
-------------------

Placement takes over half of the run, and 1,060 s of its 1,233 s go to the design repair inside the timing-driven pass of global placement. Most of that repair is a rebuffering pass over 112,049 pins, which runs on one core (``ps`` showed the stage's process on a single CPU at 100%)::

      Iter   |    Area   | Removed | Inserted |   Pins
             |           | Buffers | Buffers  | Remaining
           0 |     +0.0% |       0 |        0 |    112049
       final |     -2.4% |    8746 |     3316 |         0

Timestamps on the placement log of the first run:

.. list-table::
   :header-rows: 1

   * - Part of the place stage
     - Wall time
   * - Libraries and database read
     - 9 s
   * - Initial placement and Nesterov iterations to 30% overflow
     - 53 s
   * - Timing-driven repair up to the rebuffering
     - 226 s
   * - Rebuffering of 112,049 pins
     - 834 s
   * - Nesterov iterations to the end
     - 36 s
   * - Scan stitching, port buffers, design repair, legalization, write
     - 75 s

Placement took 1,233 s at six threads and 1,159 s at three, and 1,260 s at eight in an earlier full run. The thread count barely moves it. Synthesis spends 67 s of its 155 s in ABC, also on one core.

The bench group took 355 s at ``-j 6``, mostly mutants::

   PASS  mutants      2 of 2 items passed, 353 s

It shares no input with the flow (its report lists only the RTL, the bench, the SRAM models and ``design.json``) and writes only to ``build/signoff/ci_bench``. It ran before synthesis all the same, and its whole time was added to the flow's. The four steps on the placed database only read it and write files of their own, and they too ran one after another, for 490 s.

Fix
---

``make ci`` now runs the model checks first and then a single ``make --jobs=5 --keep-going --output-sync=target ci-bench ci-flow``. The bench group runs beside synthesis and placement with its own thread count (``BENCH_THREADS``, which defaults to ``THREADS``), and the reports and the three checks start together once ``3_place.odb`` is written. ``--keep-going`` lets every check report after one has failed, and ``make ci`` still exits non-zero. This was tried by running ``make ci SIGNOFF=false`` on the placed database. Both sign-off steps failed, both floorplan checks still ran, and make ended with ``Error 2``.

``.ci/run`` gives the flow 8 threads and the bench group 6, which is 14 of the 15 cores. It also installs ``tcl`` (``tclsh`` for the SRAM model check) and ``time`` (``/usr/bin/time`` for the stage times), which the checks call but the package list lacked. ``xvfb`` is dropped from that list, because the Makefile draws with ``QT_QPA_PLATFORM=offscreen`` and nothing calls it.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Step
     - Before: threads
     - Before: wall time
     - After: threads
     - After: wall time
   * - Model checks
     - 1
     - 3 s
     - 1
     - 4 s
   * - Bench group
     - 6
     - 355 s
     - 3
     - 623 s, beside synthesis and placement
   * - Synthesis
     - 6
     - 155 s
     - 3
     - 202 s
   * - Floorplan
     - 6
     - 22 s
     - 3
     - 28 s
   * - Placement
     - 6
     - 1,233 s
     - 3
     - 1,159 s
   * - Placed timing reports and picture
     - 6
     - 54 s
     - 3
     - 85 s, side by side with the three checks
   * - ``check-floorplan``
     - 6
     - 142 s
     - 3
     - 176 s
   * - ``check-floorplan-bad``
     - 6
     - 172 s
     - 3
     - 192 s
   * - ``signoff run --early``
     - 6 (its CPU set)
     - 122 s
     - 6 (its CPU set)
     - 163 s
   * - Whole ``make ci``
     - 6
     - 2,257 s (37.6 min)
     - 3 + 3
     - 1,586 s (26.4 min)

The steps that now run side by side share the six CPUs, and each takes longer than it did alone. The run now lasts as long as the flow's own chain: model checks, synthesis, floorplan, placement and the longest step on the placed database.

What is left
------------

We did not reach 20 minutes. Placement alone takes about 19 minutes, and its scripts stay as they are because they feed the sign-off run. On the idle machine with 8 threads, we expect ``make ci`` to take 25 to 27 minutes (synthesis 148 s, floorplan 25 s and placement 1,260 s in the earlier full run, then about 3 minutes on the placed database). This figure is an estimate and was not measured.

``check-floorplan`` takes 149 s on one CPU: 38 s for the two constraint sessions, 81 s for ``check_power_grid`` on VDD and VSS, 15 s for the scan chains and 15 s for reading the database and the other rules. The broken copy runs the same constraint sessions again, although its netlist and SDC have not changed. Both floorplan checks are left as they are, because they sit in the flow's scripts.

The package installation in ``.ci/run`` did not run, because every package was already installed. The thread split of 8 and 6 was not measured.
