Hand-off timing models against the routed block
===============================================

The top times rxc through the two Liberty models of the hand-off, ``rxc_slow.lib`` and
``rxc_fast.lib``, so each model must give the port timing that the routed block gives.
``make view-check`` (``scripts/compare_views.tcl``) times twelve port arcs at each corner twice in
the timer. The block side reads the routed DEF with the corner's cell libraries, the hand-off SPEF and
``rxc_views.sdc`` with propagated clocks. The model side places the model alone in a wrapper netlist
under the same constraints. Both sides get the port budgets of ``rxc_ports.tcl``, a BUFx2 driver on
every data input and 5 fF on every output. In the wrapper the clock reaches the model's pin at zero,
so the insertion inside the model is what counts. The difference is the model's slack minus the
block's, and an arc off by more than 5 ps fails the check.

At each corner the timer picks six ports and compares setup and hold on each:

- the west data bit with the least hold slack, and the one at the median of setup slack
- the south (``dl_*``) and east (``sw_*``) outputs with the least setup slack
- the ring input with the least hold slack and the ring output with the least setup slack

Runs
----

Run 1 took the block of commit c5877c1, before the hold ECO, and passed with every arc within
0.3 ps. Run 2, below, took the routed block after the hold ECO (run layout-09), which is the layout
of run signoff-03, with its hand-off views from ``make handoff``. ``make view-check THREADS=4`` ran
in under a minute, bad case included, and ended with ``VIEW CHECK PASS``. The tables are the
script's own (``view_check/table_slow.rst`` and ``table_fast.rst`` in the build folder).

======  ============  ======================  =====  =========  =========  =========  =======
corner  arc           port                    check   block ps   model ps    diff ps  verdict
======  ============  ======================  =====  =========  =========  =========  =======
slow    west worst    phy_rx_data[405]        setup     693.24     693.15      -0.09  ok
slow    west worst    phy_rx_data[405]        hold     -177.75    -177.68      +0.07  ok
slow    west median   phy_rx_data[334]        setup     678.89     678.75      -0.14  ok
slow    west median   phy_rx_data[334]        hold     -148.55    -148.46      +0.09  ok
slow    south         dl_fc_type[1]           setup    -105.31    -105.41      -0.10  ok
slow    south         dl_fc_type[1]           hold      429.90     429.82      -0.08  ok
slow    east          sw_hdr[77]              setup    -128.50    -128.78      -0.28  ok
slow    east          sw_hdr[77]              hold      605.04     604.85      -0.19  ok
slow    north in      ring_in_data[29]        setup    1349.58    1349.47      -0.11  ok
slow    north in      ring_in_data[29]        hold       20.82      20.92      +0.10  ok
slow    north out     ring_out_data[22]       setup    1204.79    1204.65      -0.14  ok
slow    north out     ring_out_data[22]       hold      184.75     184.75      -0.00  ok
======  ============  ======================  =====  =========  =========  =========  =======

======  ============  ======================  =====  =========  =========  =========  =======
corner  arc           port                    check   block ps   model ps    diff ps  verdict
======  ============  ======================  =====  =========  =========  =========  =======
fast    west worst    phy_rx_data[223]        setup     673.32     673.26      -0.06  ok
fast    west worst    phy_rx_data[223]        hold     -111.60    -111.55      +0.05  ok
fast    west median   phy_rx_data[344]        setup     668.63     668.59      -0.04  ok
fast    west median   phy_rx_data[344]        hold      -99.82     -99.77      +0.05  ok
fast    south         dl_fc_type[1]           setup      79.84      79.81      -0.03  ok
fast    south         dl_fc_type[1]           hold      261.51     261.44      -0.07  ok
fast    east          sw_hdr[162]             setup     144.06     143.85      -0.21  ok
fast    east          sw_hdr[162]             hold      343.16     342.95      -0.21  ok
fast    north in      ring_in_data[29]        setup    1378.31    1378.24      -0.07  ok
fast    north in      ring_in_data[29]        hold        1.56       1.63      +0.07  ok
fast    north out     ring_out_data[22]       setup    1294.59    1294.56      -0.03  ok
fast    north out     ring_out_data[22]       hold      101.11     101.12      +0.01  ok
======  ============  ======================  =====  =========  =========  =========  =======

Both models agree with the block within 0.3 ps on every arc. Note that the slacks are not sign-off
slacks. Sign-off counts the budgets from the mean clock arrival of the registers, which a model has
no registers for, so here both sides count them from the clock port and the west hold slack comes out
negative by about the clock insertion (the capture flops of the west inputs are clocked about 170 ps
after the port at FF). Only the difference column is a result. No compared path starts or ends at an
SRAM, so none of the figures rests on the typical-only macro views. The script marks such an arc as an
estimate if a rerun picks one.

Bad input
---------

``view-check-cases`` writes a fast model from the functional constraints (``rxc_func.sdc``) with
``flow/handoff.tcl`` into the build folder and compares it with the block. It fails on all twelve
arcs, as it must (lines of run 1; run 2 failed the same way)::

    fast    west worst    phy_rx_data[467]        setup     709.57     533.11    -176.46  FAIL
    fast    west worst    phy_rx_data[467]        hold     -136.23      39.29    +175.52  FAIL
    fast    south         dl_fc_type[1]           setup      79.84     262.95    +183.11  FAIL
    fast    north in      ring_in_data[29]        setup    1378.31    1337.60     -40.71  FAIL
    compare views: func_sdc: 12 arcs, 12 beyond 5.0 ps (slack, diff is model minus block)
    bad case func_sdc: fails as expected

The error is far larger than the 25 ps that a driving cell was expected to add. The functional
constraints leave both clocks ideal, because the flow propagates them only after the tree, so the
model is written without its clock insertion. Its clock tree paths are zero, where the hand-off fast
model carries 162 to 252 ps on ``core_clk`` and 35 to 75 ps on ``ring_clk``, and the core arcs move
by 176 to 186 ps and the ring arcs by 39 to 42 ps. Two scratch runs outside the target separated the
rest. A model written from ``rxc_views.sdc`` with a BUFx2 driving cell on every input came out
byte-identical to the hand-off model, because the model is tabulated over its own range of input
slews and the driving cell never enters it. A model from ``rxc_func.sdc`` with the clocks propagated
failed on the four west arcs by 10.7 to 12.4 ps, which is the 5 % derate, and moved the ring input by
4.1 ps, inside the tolerance.

A third scratch run timed the hand-off fast model with ideal clocks. The timer then places the edge at
the model's registers and takes the insertion back out, so every arc moved by 35 to 206 ps. The top
must time the model with propagated clocks.

Tolerance
---------

An arc may differ by 5 ps. Table interpolation and the lumped pin capacitance that stands for each
port's net cost under 0.3 ps here, while the west inputs held by only 2.9 ps at FF at sign-off before
the hold ECO (signoff-02 run 2) and by 16.4 ps or more after it (run layout-09). A model error past 5 ps could therefore turn a hold verdict at the top. The lost
insertion and the derate on the west inputs are both well beyond it.

Not compared
------------

- input arcs of the south and east edges, the scan ports, the reset inputs and the paths between
  the two clocks
- the model's minimum period, pulse width and clock tree paths on their own, which enter only
  through the arcs
- drivers and loads other than BUFx2 and 5 fF, so most of each table is not exercised
- the typical corner, for which no model is written
- the fast block's own extraction, which ``flow/handoff.tcl`` deletes, so both corners read the
  hand-off SPEF. A fresh extraction with the same rules differed from it in 245 of 6.4 million lines
  and gave the same twelve fast figures.
- the LEF abstract, the netlist and the pin order
