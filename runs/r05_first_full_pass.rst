R05: first pass to GDS, on an older netlist
===========================================

The back end was brought up on a copy of the placed database of the R02 netlist (commit 43a66ea), because the retimed RTL did not exist yet. That netlist predates the fix of the odd-device current and of the sequencer part-select, so this run shows the layout, clock and timing classes of the back end, and its netlist is not the one that the RTL now describes. ``flow/clock.tcl``, ``flow/route.tcl`` and ``flow/finish.tcl`` ran at eight threads.

Clock trees at SS (``flow/report_clocks.tcl``)::

   SS   cfg_clk       519     324.6     355.9     332.9      31.4
   SS   core_clk    14782     303.6     391.3     345.5      87.7
   SS   fab_clk       554     193.8     232.1     212.5      38.3
   SS   core_clk and cfg_clk: mean arrivals differ by 12.6 ps, skew over both sets of sinks 87.7 ps

Global route had no overflow on any layer (M2 48.7%, M3 47.3%, M4 28.4%, M5 14.5%, M6 17.8%, M7 0.6%), with the congestion map in ``runs/congestion_first_pass.png``. That picture was first committed as the flow's ``save_image`` of the cells, in which the congestion heat map was empty (GUI-0066, 'has not been populated with data'); it was replaced by the map that ``flow/congestion_map.tcl`` draws from this run's routed database, whose gcell grid keeps the router's last usage::

   congestion: 522 x 263 gcells, of which 115096 outside the macros, 1.54% of those above 80% of capacity on M2 to M7, 0 with overflow on a layer
   congestion: middle band worst gcell 93%, south macro row worst gcell 93%

Before routing, the macros of this database were moved by less than one M4 pitch so that their pins stand on M4 tracks, by a script that was run by hand and not committed. R07 shows what its absence does. Detailed routing took 5,582 s and 36 GB and ended with one violation::

   violation type: Metal Spacing
   srcs: inst:u_element.g_table\[0\].u_table.u_sram net:u_element.g_table\[1\].u_table.macro_rdata\[0\]
   bbox = (17.7760, 127.4400) - (17.8000, 127.4880) on Layer M4

A wire of the upper element table's read data passes 24 nm from the lower table's M4 obstruction where the two macros are stacked in the northwest corner. Timing on the routed database with its own extraction::

   RESULT SS setup 16.5 hold 23.3 tns 0.0
   RESULT FF setup 199.6 hold 2.8 tns 0.0

The clock tree's repair closed the placed setup miss of this netlist, and FF hold is positive by 2.8 ps. The GDS was streamed (``6_final.gds``). Not run on this database: the whole ``signoff run``, whose verdict would also fail the RTL equivalence because the netlist is older than the RTL. The pass is repeated on the netlist of commit 526ff58 next, with a wider gap between the stacked element tables.
