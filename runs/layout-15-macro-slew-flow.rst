Macro input limit through the whole flow: two trials that were not taken
==========================================================================

Before the ECO form was chosen, we gave the limit to every stage of release 2.1's flow, from
placement on. Both trials ran from release 2.1's netlist, outline, floorplan and grid at the
configuration's 8 threads, with the macro views carrying the 217 ps input limit (specification,
Macro input slew). Their settings were never committed.

Trial 1 read the limit in every stage. It routed and met every limit: the worst macro input read
105.7 ps at SS on the flow's extraction, and the flow's final report read +14.7 ps of setup. But it
placed 93,196 cells, 1,505 (1.6 %) more than release 2.1, against the 1 % that the slew repair may
add. We traced the buffers and inverters in the fan-in of every macro input stage by stage:

.. list-table:: Buffers and inverters in the fan-in of the 2,758 macro inputs
   :header-rows: 1

   * - Stage
     - Release 2.1
     - Trial 1
   * - Global placement
     - 899
     - 1,897
   * - Resizing
     - 900
     - 1,924
   * - Clock tree and its repairs
     - 1,612
     - 3,262
   * - Global route
     - 1,785
     - 3,374
   * - Routed
     - 1,796 (824 hold cells)
     - 3,376 (1,086 hold cells)

Timing-driven global placement keeps the buffers of its own repair, made on a spread-out early
placement, and the router's repairs aim the inputs of blocks at 60 % of their slew limit (130 ps
here) to allow for neighbours that switch. Global placement alone put about 1,000 buffers on macro
nets that the placed block does not need, and the faster nets then asked for 262 more hold cells,
since the macros want 50 ps of hold.

Trial 2 read the kit's views in global placement and the limit from resizing on. Resizing then
found 610 nets into or over the macros that it wanted sharper on the placement estimate and
inserted 959 buffers in 913 nets, about as many as trial 1. We stopped it in detailed routing. The router's settings for a
sign-off aim and for limits tighter than the cells' changed neither count on the same placement.

Two findings decided the plan. A limit that every stage reads costs more cells than the target
allows, because of the router's aim, not because of the limit. And release 2.1's placement meets
the limit on all but about 100 macro nets (those over 200 ps at SS, run slew-01), which a repair on
the routed block can reach without moving the rest. Release 2.2 therefore makes the slew repair
part of its ECO on release 2.1's routed block (specification, Release 2.2 ECO), and opens only those
nets to the repair.

Not checked: sign-off on either trial, and the trials at other seeds.
