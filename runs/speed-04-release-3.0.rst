Release 3.0's layout
====================

Release 3.0's RTL (run synth-02) laid out by release 3.0's flow at 909 ps, at the configuration's 8
threads and seed 1: synthesis, the floorplan of release 2.2, placement with the placed SRAM input
stage, the tree with its repair, global routes with their repair, detailed routing with the routed
hold repair and the routed SRAM input stage, and the final report and GDS merge (``make synth
layout``, about ten minutes). This is the layout that the release signs off.

Stage by stage
--------------

.. list-table:: Setup at SS and hold at FF, the flow's own reports (ps)
   :header-rows: 1

   * - Stage
     - Release 2.2's RTL (run speed-03)
     - Release 3.0's RTL
   * - placed, before timing repair, setup WNS and TNS
     - −78.7, −11,838.7
     - +17.5, 0
   * - after the tree and its repair, setup and hold
     - +1.3 and +0.2 (run speed-02)
     - +0.5 and −0.8
   * - global routes, setup and hold
     - +7.4 and +0.3 (run speed-02)
     - +1.5 and +0.4
   * - routed, setup and hold
     - +3.2 and +6.0
     - +3.4 and +6.1

The two rewrites take every failing class of run speed-02 out of placement: the credit decisions,
the start finder's stages and the ECRC terms now meet at SS on the placement estimate before any
repair, where release 2.2's RTL missed by up to 78.7 ps. The global routes leave 98 gcell edges over
their adjusted capacity by 100 tracks in all, every one with free tracks, and detailed routing ends
with no marker. The repairs after the tree and on the global routes spend the placed margin on
hold and area, so the flow's own setup figures after them stay small; its extraction reads every
register path above +30 ps on the routed block (``scripts/path_classes.tcl``)::

    WNS 14.2 ps, TNS 0.0 ps, 21 endpoints under the margin
    endpoints  worst_ps  points_median  from              to
    10         14.2      8              dl_tx_next_seq    u_acknak.tx_next_seq_q
    10         19.6      8              dl_tx_ackd_seq    u_acknak.tx_ackd_seq_q
    1          20.9      10             dl_link_up        u_capture.link_up_q

so the south inputs and their hold cells are the only endpoints under 30 ps.

SRAM inputs
-----------

::

    macro inputs: worst 476.8 ps on the placement estimate, 107 nets over 170 ps
    macro inputs: the repair added 154 cells
    macro inputs: worst 169.5 ps after the repair, 0 nets over 170 ps
    ...
    macro inputs: worst 295.9 ps on the routed block, 87 nets over 200 ps
    macro inputs: the repair added 87 cells
    macro inputs: worst 200.1 ps after the repair, 1 nets over 200 ps

``make macro-slew`` reads no macro input over 217 ps at SS or FF on the flow's extraction. Each
stage now fails when a macro input is left over the 217 ps limit after its repair; with the limit
set to 100 ps the routed stage stopped with ``macro inputs: 200.1 ps is left over the limit of 100
ps``, its bad case.

Cells
-----

``make area-vt-check`` on the routed DEF: 94,109 standard cells without taps, fillers and decaps,
14,811.3 um², 48.00 % of the core with the macros, and 6,781 SLVT cells (7.21 %, within the plan's
20 %). The placed cells stay under release 2.1's target of 97,844.
