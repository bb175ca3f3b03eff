Layout of release 2.0
=====================

The frozen RTL of release 2.0 (commit 7ec3b74, 77,652 cells and 17,968 registers from synthesis)
was built to GDS with the flow of commit a65cc8c: the outline frozen from its scan netlist
(185.328 × 296.730 um core), the floorplan of run layout-11, the grid with 0.032 um M6 and M7
straps and M5 straps every 2.7 um (runs layout-10 and layout-12), and the hold repair on extracted
wires after detailed routing as in release 1.1. The flow ran with the configuration's 8 threads.

.. list-table:: Stage by stage (flow reports; typical-only SRAM views, so estimates)
   :header-rows: 1

   * - Stage
     - Slow setup WNS
     - Fast hold WNS
     - Other
   * - Placement (ideal clocks)
     - −37.9 ps
     - −13.8 ps
     - 25,581 um² with the macros
   * - Global routing
     - +21.6 ps
     - +20.0 ps
     - overflow 73 tracks after repair (M6 64, M3 8, M5 1), all with free tracks
   * - Detailed routing, hold repair on extracted wires
     - +25.9 ps
     - +7.6 ps on the input ports' budgets tightened by 12 ps
     - 0 router markers
   * - Final
     - 
     - 
     - 27,755 um² with the macros, 50.1 % of the core

The placement's −37.9 ps before the clock tree came from the same descriptor-build paths as in run
layout-11 (``u_back.q_word`` through the credit check). The repair after the tree, against the
constraints read on the built tree, closed them, and the routed block has 25.9 ps to spare at the
slow corner.

.. list-table:: The project's checks on the routed block
   :header-rows: 1

   * - Check
     - Result
   * - ``make routed-timing``
     - func: setup +26.0 ps (SS), +200.9 ps (FF); hold +41.3 ps (SS), +15.9 ps (FF). Hold at every
       input port at FF 17.3 ps or more (``scan_in[2]``; west ``phy_rx_data[262]`` 19.7 ps, south
       31.0, east 26.6, ring 20.1), floor 10 ps. Shift: setup +4.70 ns, the same hold.
   * - ``make clock-report`` (extracted)
     - flops' mean insertion 251.0 ps (SS) and 149.0 ps (FF); port registers within 10.4 ps and
       8.8 ps of it, macro clock pins within 6.1 ps and 4.0 ps; window 30 ps
   * - ``make rule-check``
     - 0 um of trunk wire off M6 and M7, 0 padding faults, 0 shapes on reserved tracks
   * - ``make handoff``
     - abstract track check: 1,176 of 1,176 reserved M6 tracks and 741 of 741 on M7 open; the
       tool's bloated abstract fails it as it must
   * - ``make view-check``
     - every compared arc of the slow and fast models within 0.37 ps of the block; the model from
       the functional SDC fails as it must
   * - ``make scan-shift``
     - 17 chains (16 of 1,111 or 1,112 flops, one of 163), 1,368 shift cycles, no mismatch
   * - ``make floorplan-check``, ``make area-vt-check``
     - 44.95 % at RTL freeze; 13,137.1 um² of cells at freeze against 13,710; SLVT 3.71 % of
       the routed block's cells
   * - Equivalence of the placed netlist
     - the whole block and all 13 units, the top with its units as boxes and the flat netlist
       proved equal to the RTL

The block's own sign-off run on this layout is run signoff-06.
