Release 2.2's RTL in release 3.0's flow: the SRAM input stages and the south inputs
===================================================================================

This trial built release 2.2's RTL, merged into ``rtl/``, with release 3.0's flow at 909 ps: the
placed and routed SRAM input stages (specification, Release 3.0: the 1.1 GHz grade), at the
configuration's 8 threads and seed 1, on the project's own build. It answers design review rows 73
to 75: whether the two stages keep every macro input under the limit without buffering nets that
meet it, what they cost in setup, and what the south inputs' hold repair leaves.

SRAM input stages
-----------------

::

    macro inputs: worst 448.3 ps on the placement estimate, 92 nets over 170 ps
    macro inputs: the repair added 131 cells
    macro inputs: worst 170.0 ps after the repair, 0 nets over 170 ps
    ...
    macro inputs: worst 285.7 ps on the routed block, 60 nets over 200 ps
    macro inputs: the repair added 60 cells
    macro inputs: 4 cells moved by legalization
    macro inputs: worst 199.8 ps after the repair, 0 nets over 200 ps

The placed stage took the data buffer's read address buses and most of header queue bank 0's write
data. Routing made 60 more nets of the header queue's write data slower than the placement estimate
had them (AO32x2 gates 135 to 180 um from the banks), and the routed stage took those with one
buffer each. ``make macro-slew`` then reads no macro input over 217 ps at SS or FF on the flow's
extraction, against 110 pins over 200 ps at SS in run speed-02, which had neither stage. The
routed repair read the kit's views and added no buffer for the limit. A first run of the routed
stage on run speed-02's scratch copy took 64 nets with 64 cells to 201.7 ps in 15 seconds.

.. list-table:: Routed block, the flow's extraction
   :header-rows: 1

   * - Figure
     - Run speed-02 (no stage)
     - This trial
   * - setup at SS, the flow's final report
     - +6.8 ps
     - +3.2 ps
   * - hold at FF
     - +6.1 ps
     - +6.0 ps
   * - macro input pins over 217 ps at SS
     - 43 (sign-off), 58 (flow)
     - 0
   * - cells without fillers and taps
     - 92,797
     - 92,949
   * - SLVT share
     - 12.4 %
     - 11.48 %

South inputs
------------

The worst endpoints are now the south inputs, at +2.8 ps (``dl_tx_ackd_seq`` to the Ack/Nak unit)
on the flow's extraction. Their path is the input buffer and two hold cells::

    dl_tx_ackd_seq[0]   input external delay 650.0 at 297.6
    input976/Y          BUFx3_ASAP7_75t_SL     16.4
    hold18750/Y         HB3xp67_ASAP7_75t_L    58.1
    hold18751/Y         HB4xp67_ASAP7_75t_L    79.1
    capture clock 246.8 (early), setup 16.9, uncertainty 30.0       slack +2.8 ps at SS
    at FF: hold slack +35.0 ps, with the two hold cells 60.0 ps

Both hold cells come from the repair after the tree. On the tree's estimate at FF the capture flop's
clock comes 26.5 ps after the reference of the port budget, so hold needs 39.4 ps of cells with the
ports' 20 ps margin before routing. One HB4xp67 gives 35.0 ps, and the repair adds an HB3xp67, which
leaves 24 ps more hold than the routed target and takes that much and more from setup at SS, since
the hold cells are 2.3 times slower there. Two changes were tried from the same placement and neither
changed a cell: a margin of 8 ps for the south inputs alone before routing, and a routed repair that
keeps 15 ps of setup in hand. Both were taken out again. The class is left to sign-off's figure on
release 3.0's layout.

Sign-off
--------

``signoff run signoff/rxc_fast.toml`` ran on this layout as a trial of release 3.0's sign-off
configuration (six jobs). It passed every check it reached: lock, size, structure, placement,
design, grid, equivalence, coverage, crossings, ``frozen`` (ports, pins, pin order and outline
against release 2.2's routed block built from commit 79fbf71), lvs, electrical (no SRAM input over
217 ps at SS, TT or FF), parasitics, corners, slack (42 of 42 items at 909 ps), bench, power,
macros, rtl, ir and routing. It was stopped before gatesim, mutants, drc, goals and record, because
the next layout run had replaced the synthesized netlist that those read, so its figures were not
recorded.

Not checked on this trial: power against the goals, the checks named above, and other seeds.
