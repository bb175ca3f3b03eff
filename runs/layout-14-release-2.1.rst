Layout of release 2.1: hold repair by path class
================================================

Release 2.1 is release 2.0's frozen RTL (commit 7ec3b74) with the hold repair of the
specification's Clock tree and hold repair section. Synthesis, outline, floorplan, placement and the
clock tree as built are release 2.0's: the placed database and the tree stage's database before
repair have release 2.0's checksums (``9cd575ef17d5`` and ``72b4eb609d9b``). The plan came from the
hold record of release 2.0 (run hold-01). Four trials led to the release layout, each from release
2.0's placement through the tree, global routing, detailed routing with its hold repair and the
finish, at the configuration's 8 threads.

Trials
------

Trial 1 repaired hold to no margin before routing, with the input ports' minimum delays tightened
by 20 ps and the kit's hold buffers free after the tree, and kept the flow's own repair on the global
routes. The repair after detailed routing went to 3 ps on extracted wires. The hold cells fell to
8,629, but the logs showed where many still came from. On the global routes only 35 endpoints
missed hold, yet the repair put in 2,168 cells, and after routing it put in 932 for 2 endpoints
below the margin: the router's hold repair keeps buffering endpoints that already meet their
budget. The flow's global-route step also set the dont-use list again, so its repair could not use
the hold buffers.

Trial 2 added what this called for. No repair adds cells at endpoints that meet their budget, the
repair on the global routes runs in the flow's hook with the hold buffers and the port budgets, and
the macro inputs get a 10 ps margin before routing, since their estimates read optimistic in run
hold-01. The hold cells fell to 4,266. The sign-off command's slack check passed, but with +1.2 ps of
hold at FF. Endpoint by endpoint, the flow's extraction read hold up to 5.2 ps more than sign-off's
on register paths, so a 3 ps routed margin does not reliably cover the gap.

Trial 3 raised the routed margin to 6 ps, which leaves the input ports 18 ps on the flow's
extraction, and had the routed repair price every net in its extraction. Its design review
(design review, rows 37 to 47) found three serious faults. The setup repair after the tree had used
the hold buffers as general buffers: 535 output port buffers were HB1xp67, and the hand-off models
let the chip load those outputs with 23.04 fF instead of 92.16 fF. The macro hold uncertainty was
never cleared, so the routed repair worked to 16 ps at the macro inputs. And the flow's commit named
here could not run the tree stage, while the trial's tree and global-route databases were copies of
trial 2's.

Trial 4 is the release layout. Each repair step runs its setup repair with the platform's dont-use
list, frees the hold buffers for its hold repair alone and bars them again, lists the cells that
the hold repair resized, and clears the macro hold uncertainty. The routed repair keeps the
dont-use list and inserts the platform's buffers.

.. list-table:: The trials against release 2.0 (hold at FF; flow figures on the flow's extraction)
   :header-rows: 1

   * - 
     - Release 2.0
     - Trial 1
     - Trial 2
     - Trial 3
     - Trial 4
   * - Hold cells after the tree, on global routes, after routing
     - 18,735, 4,943, 52
     - 5,529, 2,168, 932
     - 3,080, 428, 758
     - 3,080, 428, 1,872
     - 3,202, 582, 1,949
   * - Hold cells in all
     - 23,730
     - 8,629
     - 4,266
     - 5,380
     - 5,733
   * - Hold buffers outside hold repair
     - 126
     - not counted
     - not counted
     - 1,891
     - 0
   * - Placed cells
     - 109,709
     - 95,124
     - 90,918
     - 92,032
     - 91,691
   * - Global-route overflow (all with free tracks)
     - 73
     - 122
     - 85
     - 85
     - 82
   * - Routed setup SS, flow
     - +26.0 ps
     - not run
     - +30.3 ps
     - +30.5 ps
     - +12.5 ps
   * - Routed hold FF, flow
     - +15.9 ps
     - +6.1 ps
     - +3.1 ps
     - +6.1 ps
     - +6.1 ps
   * - Input port hold FF, flow
     - +17.3 ps
     - +22.1 ps
     - +15.6 ps
     - +18.7 ps
     - +18.2 ps
   * - Sign-off hold FF, TT, SS
     - +14.6, +26.1, +41.1 ps
     - not run
     - +1.2, +6.4, +13.7 ps
     - +4.0, +9.5, +14.9 ps
     - +4.2, +9.8, +14.9 ps
   * - Sign-off setup SS
     - +31.9 ps
     - not run
     - +37.2 ps
     - +37.4 ps
     - +19.2 ps
   * - Cell power, workload
     - 61.79 mW
     - not run
     - 57.01 mW
     - 57.11 mW
     - 57.54 mW

The sign-off figures of trials 2 and 3 come from the sign-off command run with ``--only
slack,power`` on each trial's layout, those of trial 4 from run signoff-07. Release 2.0's are run
signoff-06's and its routed timing's (run layout-13).

Setup at SS came out lower in trial 4 than in trials 2 and 3, although no hold cell sits on the
worst paths. The setup repair now runs apart from the hold repair and without the hold buffers, and
it sized the block differently. The worst path on the flow's extraction runs through the ECRC's
result logic (``u_tlp_parser.u_stream.ec_open`` to ``u_ecrc.ecrc_bad[0]``), 31 logic levels with a
launch clock 33 ps later than its capture clock, as in release 2.0's worst paths.

Release 2.1's layout
--------------------

``make layout`` with the flow of commit 36ba9c2 rebuilt synthesis (the netlist of release 2.0,
checksum ``788b878f5005``) and the whole layout in the project's checkout. Its routed DEF is trial
4's, byte for byte, and the release build from a clean clone rebuilt it again (run release-2.1).

.. list-table:: The project's checks on the routed block of release 2.1
   :header-rows: 1

   * - Check
     - Result
   * - ``make routed-timing``
     - func: setup +12.5 ps (SS), +197.1 ps (FF); hold +13.8 ps (SS), +6.1 ps (FF). Hold at every
       input port at FF 18.2 ps or more (``phy_rx_data[311]``; south 25.9, east 19.8, ring 22.6,
       scan 20.4), floor 10 ps. Shift: setup +4.75 ns, the same hold.
   * - ``make hold-cell-check``
     - 5,733 hold cells against 11,865; 3,147 hold buffers, 3,100 inserted and 47 resized by hold
       repair (46 input port buffers and one buffer at a macro input), none driving an output port
   * - ``make stage-constraints-check``
     - the tree, global-route, route and final constraints carry the sign-off budgets alone
   * - ``make clock-report`` (extracted)
     - flops' mean 251.7 ps (SS) and 149.5 ps (FF); port registers within 12.0 and 9.0 ps of it,
       macro clock pins within 6.9 and 3.9 ps; window 30 ps
   * - ``make rule-check``
     - 0 um of trunk wire off M6 and M7, 0 padding faults, 0 shapes on reserved tracks
   * - ``make handoff``
     - abstract and pin order file byte for byte release 2.0's; 1,176 of 1,176 reserved M6 tracks
       and 741 of 741 on M7 open, and the tool's bloated abstract fails as it must; every output's
       load limit 92.16 fF in both models, as in release 2.0
   * - ``make view-check``
     - every compared arc of the slow and fast models within 0.34 ps of the block; the model
       from the functional SDC fails as it must
   * - ``make scan-shift``
     - 17 chains, 1,368 shift cycles, no mismatch
   * - ``make floorplan-check``, ``make area-vt-check``
     - 44.95 % at RTL freeze; 13,137.1 um² of cells at freeze; SLVT 4.42 % of the routed block's
       cells (release 2.0: 3.71 %)
   * - Equivalence
     - the placed and the routed netlists proved equal to the RTL, whole and unit by unit (all 13
       units, the top with its units as boxes, and the flat netlist)

Not run on trial 4's layout outside the sign-off command: a chip-level timing run with the hand-off
models.
