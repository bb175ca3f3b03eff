Layout of the RTL after the second reading of the plan
======================================================

The second reading of the plan (design review, rows 25 to 29) changed the reset synchronizers and
the sampling flops of the east inputs, and the equivalence work then filled the header log's room
table. The flow was not changed for the layout itself. Two layouts were routed from the same flow
and outline:

* run 1, commit f71c8a9 (reset synchronizers and east input flops), 88,139 cells in synthesis
* run 2, commit 7135148 (run 1 plus the header log table), 88,251 cells, 22,470 registers

Synthesis of run 2 no longer warns that a read of the room table can pass its end (the warning is
in tools/README.rst). Run 2 is the layout that the sign-off command judged in run signoff-02.

.. list-table:: Flow figures (slow corner for setup; the flow's final report)
   :header-rows: 1

   * - Figure
     - layout-07 (commit c00d06e)
     - layout-08 run 1
     - layout-08 run 2
   * - Setup WNS after routing
     - +26 ps
     - +22 ps
     - +17 ps
   * - Hold WNS after routing
     - +7 ps
     - not read
     - +0.5 ps
   * - Global-route overflow (tracks, all with free tracks)
     - 685
     - not read
     - 720
   * - Router markers
     - 0
     - 0
     - 0
   * - Utilization (floorplan check on the placed block)
     - 44.96 %
     - 44.93 %
     - 44.93 %

The hold figure of run 2 is the flow's own, from the input port ``phy_rx_data[467]`` to its capture
flop with the specification's minimum input delay of 0. The sign-off command reads that path at
+2.9 ps at FF and +12.9 ps at SS (run signoff-02), which is met with little to spare.

On the routed block of run 2 every east and south input reaches a flop's D pin through buffers
alone, or through an inverter pair that repair put in on ``sw_msg_ready``. That was read by tracing
each input net in OpenROAD through buffers and inverters. The same trace on the layout of commit
983400b stops at an AND or OA gate in front of ``sw_data_ready``, ``sw_hdr_ready``,
``sw_msg_ready`` and ``sw_fc_release_valid``, and at the class decode on ``sw_fc_release_vc`` and
``sw_fc_release_type``. The trace was an inspection and is not a committed check.
