Release 3.0.1
=============

Release 3.0.1 is commit 450316a: release 3.0 with the start finder's verdict check mended (design
review, row 93), the project's own bench run dropedges and its assertion bad case, and the landing
checks at 23 steps. It was checked from a clean clone of that commit, made beside the project's
checkout with ``build/`` a link to an empty folder under /var/cache, by the project's ``make
signoff`` with an empty HOME and nothing else in its environment but PATH and LANG. The record that
the release bars compare with is run signoff-09's, since the layout is the same. The commits after
450316a change only documents and run records.

The clone was made at 03:09 UTC, and ``make signoff`` ran in 182 minutes (03:09 to 06:11 UTC)
and ended with ``signoff: 28 passed, 0 failed``.

The netlist and the layout
--------------------------

Synthesis and the layout gave run speed-04's netlist and routed DEF byte for byte (netlist MD5
``d62e9754...``, DEF MD5 ``afdc2bae...``), as the project's checkout had given them from the
mended RTL (run bench-01). The GDS files differ in their MD5 between builds, as a GDS carries its
time of writing. Release 2.2's routed block came out of its own commit with the MD5 of runs eco-02
and signoff-08 (``5c0a7bcf...``). In the project's checkout, ``make equiv`` proved the routed
netlist (``build/layout/final.v``) equal to the mended RTL (the equivalence checker's verdict ``EQUIVALENT``, exit 0), and
the sign-off command's equiv check proved 17,970 of 17,970 registers and 855 of 855 outputs of the
routed block equal to the synthesized netlist at both grades.

The sign-off steps
------------------

Eight jobs each, with the release bars and the record of run signoff-09::

    SIGNOFF PASS rxc_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rxc: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each passed ``record`` with 20 of 20 items and ``frozen`` with no change to release 2.2's ports,
pins, pin order and outline. Every figure equals run signoff-09's: setup at SS +4.79 ps at 909 ps
and +95.79 ps at 1.0 ns, hold at FF +3.57 ps, cell power 64.3 and 58.8 mW, static drop 1.45 % and
1.37 %, 94,109 placed cells, coverage 100 % of lines and 99.27 % of branches, mutants 29 of 30 and
19 of 20 (16 and 102 surviving). The busiest windows
(``--only bench,placement,power,ir,goals``)::

    busiest window at 909 ps (140 to 3770 ns):  cell power 75.9 mW (goal 77.1)
    busiest window at 1.0 ns (150 to 4150 ns):  cell power 69.0 mW (goal 70.1)
    each: PASS placement, bench, power, ir and goals; SIGNOFF PARTIAL, as --only gives

The sign-off command's drc, tried again on this layout with version 1.6d, still reads only a draw
of the die's windows and takes the SRAM macros as black boxes: each grade's run noted ``the deck
ran on 118 of the die's 589 windows``, the same draw at both grades.

The project's own steps
-----------------------

Every step after the sign-off passed, the two new ones among them::

    dropedges at 1.0 ns: BENCH PASS
    dropedges at 0.909 ns: BENCH PASS
    bench assertion cases: 1 run at 1.0 0.909 ns, 0 not failing as expected

The crossing's offset at SS came out at −116.1 to −38.7 ps, as on release 3.0. The 28 steps, each
passed: synthesis; layout to GDS; release 2.2's routed block from its own commit; the design file
of the 1.1 GHz grade; the hand-off views of both grades and the integration trial; the sign-off
command with the release bars at each grade; each grade's busiest window; slew at every SRAM input
on both extractions; path classes, port groups and the crossing's offset at 909 ps; the hand-off
timing models against the routed block; setup, hold and input port hold on extracted wires at both
grades; the hold record; hold cells against release 2.1's target; the stages' constraints; the
manufacturability rules; clock groups; floorplan and scan targets; utilization, SLVT share and the
cell area at RTL freeze; scan shift; control outputs known after reset; the reset synchronizer's
unit bench; header log inputs behind registers; the planted faults of run meets; the project's own
bench runs; their assertion bad case; and the static drop at the timer's default activity.

The build took 182 minutes against release 3.0's 130 because a landing-check dry run and, from its
sign-off steps on, the stand-in drc below ran on the same machine.

The stand-in drc
----------------

``make drc-unread`` ran on this build's GDS, with the drc folders of both grades' sign-off runs
above. Its bad case (a narrow M5 shape in an unread window) failed as expected. The run was
stopped once after 69 windows and resumed with ``--reuse`` at ten jobs in place of five (the same
command and arguments otherwise), so that it finished within the session; a window whose deck had
not finished was checked again. It checked all 471 windows that no sign-off draw read (release 2.2:
175), found 399,646 markers, all but 8 in the 15 stock rules, and **failed** on those 8::

    LIG.SDT.S.8                8 NOT STOCK
    drc unread windows: 471 of 471 checked, 399646 markers, 8 outside the stock rules, 0 windows not checked

The 8 markers lie in windows (6, 30), (7, 30) and (7, 29) near the north edge, each inside one of
the 8 DFFASRHQNx1_ASAP7_75t_L cells, which are the cleared flops of the four reset synchronizers and
the only instances of that master. The kit's deck run on that master alone, flattened out of the
kit's GDS, gives one LIG.SDT.S.8 marker, so the markers come from the kit's cell layout, not from
the block's placement or wiring. The check has no stock sample of that master: none of its windows
was read by a sign-off draw or is among the 16 calibration windows. The check is left as it is and
stays failed, an open item.
