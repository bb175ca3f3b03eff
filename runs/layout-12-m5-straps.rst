M5 straps of release 2.0: pitch from the routing they cost and the drop
=========================================================================

Release 1.1 had 0.216 um M5 straps every 1.35 um for each net, chosen in run layout-07 from the
project's own drop review at the timer's default activity. The sign-off command, which judges the
drop at the workload's activity, read 1.04 % on that grid against a limit of 3 %. The straps take a
third of M5, and each crossing of a strap with the M2 rails carries a via stack through M3 and M4.

Both pitches were built to the end on the release 2.0 netlist of commit 38de6e6 with the floorplan of
run layout-11 and the new M6 and M7 straps (run layout-10), 4 threads, and judged at global
routing. The 2.7 um block was then routed, finished and given to the sign-off command for slack,
power and IR drop, and to the project's drop review.

.. list-table:: Same netlist and floorplan (typical-only SRAM views, so power and drop are estimates)
   :header-rows: 1

   * - Figure
     - M5 every 1.35 um
     - M5 every 2.7 um
   * - Global-route overflow (tracks)
     - 1,382
     - 51
   * - Overflow on M3 / M5 / M6 / M7 (tracks)
     - 619 / 87 / 547 / 84
     - 14 / 3 / 33 / 0
   * - M3 capacity (global routing resource)
     - 1,071,911
     - 1,345,224
   * - Slow setup WNS at global routing (flow)
     - +17.0 ps
     - +20.7 ps
   * - Router markers
     - not routed
     - 0
   * - Sign-off static drop, whole workload (worst rail)
     - not run
     - 1.37 % (9.57 mV)
   * - Sign-off setup / hold slack
     - not run
     - +32.0 ps (SS) / +14.4 ps (FF)
   * - Sign-off cell power, whole workload
     - not run
     - 62.0 mW
   * - Project's drop review, default activity, VDD / VSS
     - not run
     - 8.34 % / 8.09 %

The via stacks under the dense straps were what crowded M3: halving their number freed a quarter of
M3's global routing capacity, and the overflow fell from 1,382 to 51 tracks. The drop at the workload
rose to 1.37 %, well inside the limit, so release 2.0 keeps the 2.7 um pitch and the 0.216 um width,
for which the V5 pattern of the M6 straps is drawn.

The project's review at the timer's default activity reads 8.3 %, against 3.7 % on release 1.1. Its
total power is 449 mW, against 166 mW in the workload run, because the timer gives every net the
same toggle rate, and its average drop is 3.1 mV (0.44 %). The review is a probe and no limit. The
sign-off figure over the workload's busiest window is the one that counts (run signoff-06). With
the straps twice as far apart, the current of a dense cluster runs along the M1 and M2 rails for up
to 1.35 um to the nearest strap of its net, twice as far as before, and the probe's worst pins show
that more than the average does.

Not checked: the 1.35 um variant was stopped after global routing, so its drop on this netlist was
not measured. The 1.04 % of release 1.1 was on the older outline and netlist.
