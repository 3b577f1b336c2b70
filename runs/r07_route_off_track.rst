R07: routing of the current netlist stopped at macro pins off the M4 tracks
=============================================================================

Commit cd17dcf, netlist of commit 526ff58 (119,886 cells), on the placed database of R06. ``make route`` ran ``flow/clock.tcl`` and ``flow/route.tcl`` at eight threads.

Clock trees (``flow/report_clocks.tcl`` on the tree's database, estimated parasitics)::

   SS   cfg_clk       519     347.8     388.4     356.6      40.6
   SS   core_clk    15018     325.2     381.3     359.2      56.1
   SS   fab_clk       554     178.1     197.3     191.2      19.2
   SS   core_clk and cfg_clk: mean arrivals differ by 2.7 ps, skew over both sets of sinks 63.2 ps
   FF   core_clk    15018     198.2     228.9     214.6      30.7
   FF   core_clk and cfg_clk: mean arrivals differ by 9.3 ps, skew over both sets of sinks 31.0 ps

The tree stage (1,171 s) ended at setup -36.7 ps before and +0.28 ps after its repair, with hold +12.8 ps at FF. Global routing had no overflow (M2 46.4%, M3 44.2%, M4 26.8%, M5 13.4%, M6 18.5%, M7 0.5%). On global routes setup read -73.6 ps (a recovery path from ``u_core_reset_sync.u_stage2`` to ``u_cfg_reset_sync.u_stage2``) and 0.00 ps after repair, hold +9.7 ps.

Detailed routing then stopped after 1,079 s of the stage::

   [WARNING DRT-0419] No routing tracks pass through the center of Term g_lane\[0\].u_lane.g_bank\[1\].u_bank.u_sram/rd_out[0]
   ...
   [ERROR DRT-0255] Maze Route cannot find path of net g_lane\[3\].u_lane.g_bank\[1\].u_bank.macro_wdata\[24\] in worker of routeBox ( 247380 135660 ) ( 251370 139650 ).

Over 1,000 DRT-0419 warnings named the pins of eleven macros: the north lane banks, both element tables and the probe buffer. Each fakeram pin is a 24 nm M4 stub on the macro edge, and the router enters it only along an M4 track through its centre. The macros are placed on the row grid (0.27 um), while M4 tracks run at 0.048 um from 0.012 um, so only one row in eight puts the pins on tracks. R05 had routed because its macros had been moved onto the tracks by a script that was run by hand and never committed.

Fix: ``flow/macros.tcl`` gains ``put_macro_pins_on_tracks``, which ``flow/floorplan.tcl`` calls once the tracks exist. Each macro moves by less than one M4 pitch, away from the core edge that it stands on, so that its pin centres lie on tracks. ``flow/check_floorplan.tcl`` gains the rule ``macro_pin_tracks`` (all 1,820 macro signal pins on M4 tracks), and the broken copy of ``flow/break_floorplan.tcl`` moves the probe buffer 24 nm off its tracks, which the rule must catch. The whole back end reruns from the floorplan.
