Hold record of release 2.0
==========================

Release 2.0's routed block has 23,730 cells that hold repair put in, 21.6 % of its 109,709 placed
cells. Before changing the repair we measured where they sit, what they cost, and how far the wire
estimates that the repairs work on stand from the extracted wires. This record is the ground for
the margins of release 2.1 (specification, Clock tree and hold repair).

How it was measured
-------------------

The layout is release 2.0's, as the release build rebuilt it from commit ec7b242 (netlist and DEF
with the checksums of run layout-13), with its stage databases. The database of the built tree
before any repair came from running the tree stage of that flow again with one added line that
saves it. The tree stage's result had the same checksum as the release build's
(``72b4eb609d9b``), so the saved database is the tree that release 2.0's repair started from.

``make hold-record`` (flow/hold_record.tcl, scripts/hold_record.py) times each stage in the router's
timer at the fast corner with the sign-off constraints: the database before repair and after the
tree on the placement estimate, the global-route database, and the routed block three ways (its
extracted SPEF, the placement estimate, and a fresh global route's estimate). It classes every
endpoint by its worst hold path and every hold cell by what drives it and what it feeds:

* input ports: the path starts at an input port;
* macro inputs: the path ends at a macro pin;
* scan path: the path ends at a scan flop's SI pin;
* flop to flop, no logic between: only buffers, inverters and hold cells between two flops;
* other: logic between, and output ports.

A hold cell counts for the stage whose database first holds it. Power is the sign-off command's
per-instance power over the whole workload run of the release build (cell power 61.79 mW, as in
run signoff-06). ``scripts/unit_breakdown.py`` gives the cells and power by unit.

Where the hold cells are
------------------------

.. list-table:: Hold cells of release 2.0 by the stage that inserted them and by path class
   :header-rows: 1

   * - Class
     - After the tree
     - On global routes
     - After detailed routing
     - Cells
     - Area, um²
     - Power, mW
   * - Input ports
     - 1,694
     - 289
     - 48
     - 2,031
     - 165.25
     - 0.77
   * - Flop to flop, no logic between
     - 5,819
     - 720
     - 0
     - 6,539
     - 538.54
     - 2.21
   * - Scan path (SI)
     - 8,847
     - 3,256
     - 0
     - 12,103
     - 953.11
     - 1.90
   * - Macro inputs
     - 1,734
     - 349
     - 4
     - 2,087
     - 183.87
     - 0.67
   * - Other
     - 641
     - 329
     - 0
     - 970
     - 76.52
     - 0.18
   * - All
     - 18,735
     - 4,943
     - 52
     - 23,730
     - 1,917.28
     - 5.72

The cells are BUFx2 (16,694) and BUFx4 (6,494) at LVT, and 542 HB1xp67 and HB2xp67 that the
repair after detailed routing put in, because that step runs without the platform's dont-use list.

.. list-table:: Hold cells and their power by unit (units with more than 1,000 cells)
   :header-rows: 1

   * - Unit
     - Hold cells
     - Their power, mW
   * - TLP parser, start finder (``u_chain``)
     - 8,360
     - 2.56
   * - Capture
     - 3,077
     - 1.22
   * - TLP parser, back end (``u_back``)
     - 2,613
     - 0.56
   * - Header log
     - 2,590
     - 0.04
   * - TLP parser, slots (``u_front``)
     - 2,050
     - 0.54
   * - Data buffer
     - 1,749
     - 0.56
   * - Header queue
     - 1,561
     - 0.05
   * - The other units and the top
     - 1,730
     - 0.20

Hold before repair
------------------

On the built tree, with the specification's 10 ps hold uncertainty and no margin, few endpoints
miss hold at FF. Most of the cost comes from those that meet it by under 20 ps, the margin that
release 2.0 repaired to.

.. list-table:: Hold slack at FF before any repair, placement estimate, functional mode
   :header-rows: 1

   * - Class
     - Endpoints
     - Worst, ps
     - 10th percentile
     - Median
     - Below 0
     - Below 20 ps
   * - Input ports
     - 1,638
     - −34.2
     - −12.8
     - −5.2
     - 1,122
     - 1,594
   * - Flop to flop, no logic between
     - 8,815
     - −5.4
     - 6.0
     - 20.5
     - 134
     - 4,111
   * - Scan path (SI)
     - 17,931
     - −15.5
     - 1.7
     - 14.3
     - 1,398
     - 14,813
   * - Macro inputs
     - 1,941
     - −23.3
     - −5.4
     - 34.6
     - 349
     - 654
   * - Other
     - 8,263
     - −1.9
     - 24.8
     - 42.3
     - 2
     - 268

Shift mode gives the same table to the last endpoint. The SI pins' checks are timed in both
modes, on the same tree with the same uncertainty, and shift mode adds no other hold path.

Estimate against extraction
---------------------------

On the routed netlist, endpoint by endpoint, we compared the placement estimate (which the repair
after the tree reads) and a global-route estimate with the extracted wires. Only endpoints under
30 ps of extracted slack are counted, because the margin matters only there. The global route
here is a fresh one in the measuring session, not the flow's own.

.. list-table:: Estimated minus extracted hold slack at FF, endpoints under 30 ps (ps; positive reads optimistic)
   :header-rows: 1

   * - Class
     - Endpoints
     - Placement, mean
     - Placement, 95th percentile
     - Placement, most
     - Global route, mean
     - Global route, 95th percentile
     - Global route, most
   * - Input ports
     - 152
     - +5.0
     - +14.1
     - +34.5
     - +1.8
     - +6.6
     - +21.4
   * - Flop to flop, no logic between
     - 5,484
     - +0.6
     - +2.3
     - +17.7
     - +0.4
     - +2.6
     - +7.3
   * - Scan path (SI)
     - 14,158
     - +0.2
     - +1.9
     - +9.9
     - +0.3
     - +2.3
     - +9.8
   * - Macro inputs
     - 284
     - +5.3
     - +27.3
     - +46.3
     - +3.6
     - +10.6
     - +48.4
   * - Other
     - 1,573
     - +0.7
     - +4.0
     - +24.0
     - +1.1
     - +5.0
     - +22.2

On register paths the estimates track extraction closely, so a margin there buys nothing that the
repair on extracted wires after routing cannot do. The input ports and the macro inputs read
optimistic, which is where release 2.1 keeps a margin before routing.

Release 2.0's own sign-off read the worst hold at FF 1.3 ps below the flow's extraction (+14.6
against +15.9 ps). Endpoint by endpoint under 30 ps, the flow read up to 3.6 ps more than sign-off
on register paths and up to 6.6 ps more on input port paths (mean 4.0 ps).

Not measured here: hold at TT and SS (sign-off reads +26.1 and +41.1 ps on release 2.0), and the
cells that setup repair resized for hold.
