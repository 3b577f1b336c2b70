Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - core_clk WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Standard cells, um2
   * - R01
     - cb54838
     - synthesis
     -
     -
     -
     -
     -
     - 18,124 (150,529 cells)
   * - R02
     - 43a66ea
     - global placement
     - -155.4 ps
     - -18.2 ns
     - 8.0 ps
     -
     -
     - 15,699 after scan swap
   * - R03
     - cb8eade
     - global placement
     - -164.5 ps
     - -27.6 ns
     - 8.0 ps
     -
     -
     - 15,685 after scan swap
   * - R04
     - 526ff58
     - global placement
     - -26.7 ps
     - -0.12 ns
     - 8.3 ps
     -
     -
     - 119,886 cells at synthesis
   * - R05
     - 43a66ea netlist
     - GDS
     - +16.5 ps (SS, routed)
     - 0
     - +2.8 ps (FF)
     - 0
     - 1
     - 15,699 after scan swap
   * - R06
     - 979fcd7
     - global placement
     - -16.9 ps
     - -0.04 ns
     - 8.0 ps
     -
     -
     - 16,054 placed, 45.6%
   * - R07
     - cd17dcf
     - detailed route stopped (DRT-0255, macro pins off M4 tracks)
     - 0.00 ps (SS, global routes)
     - 0
     - +9.7 ps (FF, global routes)
     - 0
     -
     - 16,054 placed

Placed figures are at SS with ideal clocks and estimated parasitics. R05's figures come from the flow's own timing on the routed database, not from ``signoff``.
