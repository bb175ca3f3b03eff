Hold at the input ports: ECO on the routed block
================================================

The routed block of commit 7135148 met hold at the west input ``phy_rx_data[467]`` by 2.9 ps at FF
(run signoff-02), with the specification's minimum input delay of 0. The chip times the block from
its Liberty model, and a flat check can read a few picoseconds worse than the block alone, so every
input port should keep at least 10 ps at FF.

Why this bit was the thinnest
-----------------------------

We rebuilt that layout at commit c5877c1 (same RTL and flow; the sign-off slack check gives the
same figures as run signoff-02) and read
the path at FF in the timer with extracted wires, the sign-off constraints and the sign-off
command's own figure side by side (+2.88 ps in both)::

    clock network delay (propagated)        170.74   reference register, early clock
    phy_rx_data[467] (in)                      2.21
    input1340/Y (BUFx2_ASAP7_75t_L)           13.03
    rebuffer10127/Y (BUFx6f_ASAP7_75t_L)      12.37   drives three capture flops, 17.4 fF
    u_capture.cap_b_data[467]/D               12.98   wire
    data arrival                             212.22
    capture clock, late                      196.33
    clock uncertainty                         10.00
    library hold time                          3.01
    slack                                      2.88

Three things add up here.

* Capture clock against the mean. The port budget is counted from the register whose arrival is
  nearest the mean (170.7 ps early at FF). The capture flop's own arrival, midway between early
  and late, is 183.6 ps against a mean of 181.2 ps over the 1,551 capture flops, only 2.4 ps
  late. The larger part of the 25.6 ps between the two clock edges in the report is the 5 %
  early and late derate on about 180 ps of tree. A port path gets no reconvergence credit for the
  tree that it shares with the reference register, so every input port pays it, whatever the
  placement.
* The input wire. The bit fans out to three capture flops 12 um apart (the copies for the data buffer,
  the flit CRC and the parser), behind an input buffer and a rebuffer. Hold on these nets depends on a few
  picoseconds of wire.
* The flow's hold margin against extraction. The flow repaired hold to 20 ps at placement and
  again at global route, on estimated wires. On the same block the global-route estimate gave
  the worst west port 13.0 ps (``phy_rx_data[470]``) and ``phy_rx_data[467]`` 27.2 ps, while
  extraction gave 2.9 ps for the latter. Fifteen west ports were under 10 ps after extraction, none of them
  under 10 ps on the estimate. The margin was spent on the difference between the estimate and
  the extracted wires, and no repair ran after extraction.

Fix
---

A new step after detailed routing (flow/post_detail_route.tcl) repairs hold once more on extracted
wires. It extracts the routed block, reads the constraints against the routed tree, tightens the
minimum input delay of every data input (west, south, east and ring) by 12 ps for this repair
alone, runs the router's routed repair on extracted wires, which routes the changed nets and
extracts again, and then reads the sign-off budgets back. Internal paths are not repaired again. The step changes only the routed database, so it runs from the stage that
changed (``make detail-route`` onwards) in under a minute::

    hold eco: before, worst input port phy_rx_data[467] at -9.07 ps against the tightened budget
    [INFO RSZ-0046] Found 52 endpoints with hold violations.
    [INFO RSZ-0132] Resized 547 instances.
    [INFO RSZ-0032] Inserted 88 hold buffers.
    [INFO RCX-0911] Round 1 kept: setup slack 16.684, total 0.000, hold slack 6.519, pins at or over limits 0.
    hold eco: after, worst input port ring_node_id[2] at 6.52 ps against the tightened budget

Results
-------

Port figures are the timer's at FF with extracted wires and the sign-off constraints (functional
mode), on the layouts before (commit c5877c1) and after the ECO (commit a186d2f). The last rows are
the sign-off command's slack check on the same two layouts (``--only parasitics,slack``).

.. list-table::
   :header-rows: 1

   * - Figure
     - before
     - after
   * - Worst hold, west inputs ``phy_rx_*`` (515)
     - +2.88 ps (``phy_rx_data[467]``)
     - +27.0 ps (``phy_rx_data[223]``)
   * - West inputs under 10 ps
     - 15
     - 0
   * - Worst hold, south inputs ``dl_*`` (21)
     - +23.9 ps
     - +30.9 ps
   * - Worst hold, east inputs ``sw_*`` (19)
     - +26.8 ps
     - +26.8 ps
   * - Worst hold, ring inputs and node identifier (38)
     - +18.1 ps (``ring_node_id[2]``)
     - +18.1 ps
   * - Worst hold, ``scan_in`` in functional mode (17)
     - +14.7 ps
     - +16.4 ps
   * - Sign-off hold, worst of all modes and corners
     - +2.9 ps at FF (``phy_rx_data[467]``)
     - +15.5 ps at FF (a header log staging register)
   * - Sign-off setup, func, SS
     - +28.9 ps
     - +28.9 ps

Every input port now meets hold at FF by 16.4 ps or more, and setup did not move. The west ports
came out well above the 12 ps aimed at (27.0 ps worst); we did not look into why.

Not checked here: hold at the top from the Liberty model (run views-01 compares the models with
this timer), and the ring and scan inputs, which were above 10 ps before the ECO and were not
repaired. The whole sign-off run on this layout is run signoff-03.
