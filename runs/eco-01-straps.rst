Minimum-width M6 and M7 supply straps: metal-only ECO for release 1.1
=====================================================================

Release 1.0 filled the three free tracks between two reserved M6 or M7 tracks with one 0.16 um
supply strap, 121 on M6 and 76 on M7. Under the kit's spacing table a minimum-width wire needs
0.072 um beside a shape wider than 0.033 um, so the reserved tracks on both sides of each strap
could not carry a chip wire: 242 of 1,225 on M6 and 152 of 772 on M7. The ECO redraws those straps
on release 1.0's routed database and leaves everything else as it is.

The width
---------

We read the kit's technology LEF before building. M6 and M7 have ``WIDTHTABLE 0.032 0.16 0.288
0.416 0.544`` and ``SPACINGTABLE PARALLELRUNLENGTH 0.0 WIDTH 0.0 0.032 WIDTH 0.033 0.072``. Two
reserved tracks are 0.256 um apart, so a strap between them that kept 0.072 um to a minimum-width
wire on each could be at most 0.080 um wide, and no legal width lies between 0.032 um and that.
Only 0.032 um straps, each on one of the three free tracks, keep every reserved track usable. The
0.08 um straps that the release 1.0 documents proposed are not a legal width.

The kit's KLayout deck, which the sign-off drc check runs, has no width-dependent spacing rule on
M6 and M7 (its M6.S and M7.S rules ask 0.032 um and the tip-to-tip spacings only), so drc passed on
release 1.0 with the 0.16 um straps and does not judge this. The sign-off routing check found no
violation on release 1.0 either, because the block has no wire on a reserved track. The rule
that matters is the LEF's, which the chip's router follows, and the abstract track check now
applies it (section Abstract).

The ECO
-------

``make eco`` runs ``eco/power_straps.tcl`` on ``6_final.odb`` of release 1.0's layout, as
``make layout`` builds it from release 1.0's unchanged scripts. For VDD and VSS it removes the
M6 and M7 straps and every via between M5 and M8, and draws three 0.032 um straps on the three
tracks of each old strap, exactly inside its span. New cuts go where the old arrays stood, at the
kit's cut spacing, which the deck counts corner to corner:

=====  ==================================================  ==============  ==============
Cut    Pattern at each crossing                            Release 1.0     Release 1.1
=====  ==================================================  ==============  ==============
V5     3 + 2 + 3 cuts across the 0.216 um M5 strap,         6 a crossing,   137,917
       staggered by 0.038 um (0.035 um diagonally)          103,818
V6     corners and centre of the 3 × 3 crossing             4 a crossing,   22,717
       (0.045 um diagonally)                                18,392
V7     0.132 um pitch along each strap inside the M8        42 a crossing,  132,504
       strap, middle strap shifted by 0.066 um              164,388
       (0.047 um diagonally)
=====  ==================================================  ==============  ==============

Then the flow's final report runs on the edited database in a flow variant of its own (extraction,
timing at both corners, the drop analysis), the GDS is merged, and ``eco/timing.tcl`` times both
modes at SS and FF on the extracted wires. The whole target takes about a minute::

    eco: VSS strap on M7 at 2.112 2.112 2.144 309.960 um has no cut and is left out
    eco: VSS strap on M6 at 2.112 2.112 194.268 2.144 um has no cut and is left out
    eco: removed 121 M6 and 76 M7 straps, 17303 V5, 4598 V6 and 3914 V7 arrays
    eco: drew 362 M6 and 227 M7 straps of 0.032 um, 137917 V5, 22717 V6 and 132504 V7 cuts
    eco: left out 507 V5, 273 V6 and 572 V7 cuts whose landings would stand out of a strap

No signal wire had to move, since the new metal lies inside the old straps' spans.

First layout: two drc rules and the frozen layers
-------------------------------------------------

The first ECO layout (commit c15713b) drew every cut of the patterns. Its whole sign-off run
(run signoff-04, at eight jobs, 45 minutes) passed 28 checks and failed two::

    FAIL  frozen       18 of 20 items passed
            fail layer/M5: 2 changes: VDD (VIA56 new at 3.059 4.688), VSS (VIA56 new at 2.384 2.128)
            fail layer/M8: 2 changes: VDD (VIA78 new at 4.688 5.5), VSS (VIA78 new at 2.128 2.5)
    FAIL  drc          3 of 5 items passed
            fail rule/M5.AUX.3: 94 of 'M5 may not bend' at (177.87, 2.11) in rxc_top, ...
            fail rule/M8.L.1: 191 of 'Minimum feature length of M8 : 40nm' at (2.11, 278.48) in rxc_top, ...

Both drc rules came from the grid's lower and left edges. The lowest M6 group and the leftmost M7
group lie partly beyond the ends of the M5 and M8 straps (which end at y = 2.112 and x = 2.112
um), and a new cut on the outer track put its via's 0.054 um landing 0.011 um past the strap's end.
Release 1.0's arrays had landings as wide as the strap and only extended it. The fix keeps a cut
only where both of its via's landings lie inside straps of its net, which leaves out 507 V5, 273
V6 and 572 V7 cuts along the edges, and it drops a strap that is left with no cut: the lowest VSS
strap on M6 and the leftmost on M7, which the flow's drop analysis had reported as unconnected.

The frozen check counts a via's landing as a change of its metal layer, so M5 and M8, whose straps
are unchanged, cannot be held while V5 and V7 change. They are left out of the held layers; the
goals of no cell added, removed, resized or moved and of no net rerouted but VDD and VSS keep every
signal wire on them.

Sign-off of the ECO
-------------------

The fixed layout (commit cc62bd8) was judged by the checks that the fix can move, at eight jobs in
31 minutes (run signoff-05, ``--only drc,frozen,lvs,ir,grid,routing,goals``)::

    PASS  grid         7 of 7 items passed
    PASS  frozen       18 of 18 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
          note: the deck ran on 128 of the die's 640 windows; --seed draws others
          note: 212371 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  routing      5 of 5 items passed
    ERROR goals        5 of 8 items passed

The five ECO goals (no cell added, removed, resized or moved; at most two nets rerouted) passed;
the three goals of the locked limits erred only because the checks that measure them were left out
of this run. The checks that run signoff-04 passed (slack, record, bench, equivalence and the rest)
judge the cells, the signal wires and the netlist, which the fix does not touch. The whole
configuration is run again on this layout from a clean clone for the release (runs/release-1.1.rst).
The IR window run on this layout (run ir-02, ``signoff/rxc_eco_busy.toml --only power,ir``) read
192.7 mW, 1.0466 % (7.33 mV) on VDD and 1.002 % (7.01 mV) on VSS. The worst drop is still at the
data buffer's macros, as in release 1.0.

.. list-table:: Release 1.0 (run signoff-03) against the ECO
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO
   * - Reserved M6 tracks usable by a chip wire
     - 983 of 1,225
     - 1,225 of 1,225
   * - Reserved M7 tracks usable by a chip wire
     - 620 of 772
     - 772 of 772
   * - M6 and M7 straps
     - 121 and 76, 0.16 um
     - 362 and 227, 0.032 um
   * - Static IR drop, workload, whole run (VDD / VSS)
     - 7.14 / 7.21 mV (1.02 / 1.03 %)
     - 7.29 / 6.98 mV (1.04 / 1.00 %), run signoff-05
   * - Static IR drop, workload window 150 to 4,150 ns (run ir-01 for 1.0)
     - 7.17 / 7.26 mV (1.02 / 1.04 %)
     - 7.33 / 7.01 mV (1.05 / 1.00 %) at 192.7 mW, run ir-02
   * - Project's drop review, the timer's default activity
     - 26.22 / 27.46 mV (3.75 / 3.92 %)
     - 25.90 / 25.82 mV (3.70 / 3.69 %)
   * - Setup WNS, func SS / TT / FF
     - +28.9 / +157.4 / +197.0 ps
     - +28.9 / +157.2 / +196.7 ps (run signoff-04)
   * - Hold WNS, FF / TT / SS
     - +15.5 / +25.8 / +37.8 ps
     - +15.5 / +25.7 / +38.2 ps (run signoff-04)
   * - Thinnest input port hold at FF (timer, extracted; ``eco/timing.tcl``)
     - +17.7 ps (``scan_in[10]``); west +27.1, east +28.8, south +31.1, ring +18.5
     - the same to 0.1 ps
   * - drc, markers outside the stock rules
     - 0
     - 0 (run signoff-05; stock markers 212,371 against 215,322)
   * - Frozen check
     - not applicable
     - 18 of 18 items; cells added, removed, resized, moved 0; nets rerouted 2 (VDD, VSS)

The default-activity review ran on release 1.0's layout as rebuilt at commit 0c40933; the 3.83 and
3.92 % of the release 1.0 documents came from the layout of commit 7135148, before the hold ECO.

Abstract
--------

The abstract track check now takes the technology LEF's spacing table, wide-metal rule included,
and counts a reserved track as open only where a minimum-width wire on it keeps the table to every
obstruction and pin of the abstract. On release 1.0's abstract it gives 983 of 1,225 on M6 and
620 of 772 on M7 and fails; ``make handoff`` builds that abstract again and expects exactly this
failure. On the ECO's abstract every stripe carries ``DESIGNRULEWIDTH 0.032``::

    M6: 1225 of 1225 reserved tracks open, 3673 of 3673 other tracks obstructed, 0 closed by the wide-metal rule alone
    M7: 772 of 772 reserved tracks open, 2313 of 2313 other tracks obstructed, 0 closed by the wide-metal rule alone
    pass

``make view-check`` on the ECO's hand-off views passes, with every arc within 0.28 ps of the
block at both corners, and the bad model fails as before. The netlist and the pin order file
equal release 1.0's; the SPEF and the Liberty models differ in the last digits.

Not checked
-----------

No chip wire was routed on the freed tracks; the count rests on the LEF rules alone. The track
check has known limits: it judges each obstruction rectangle alone, so abutting rectangles are not
merged into one wider shape; it reads none of the LEF58 rules (end of line, corner spacing,
end-of-line keep-out); it exits with 1 both for closed tracks and for an unreadable technology
file, which only its message tells apart; and a copy that measures the parallel run over a shape's
whole length instead of its length inside the block survives its cases, because every shape of
the block's abstracts lies inside the outline. The drc check
reads 128 of the 640 windows of 10 um, so the ECO's other edge cuts were judged by those windows and
by the landing rule above, not one by one.
