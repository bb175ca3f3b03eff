Integration trial of the reserved tracks
========================================

No chip wire had been routed on the block's reserved tracks. The integration trial
(``make integration-trial``, run by ``make handoff`` on the views it has just written) builds a
small top outside the block's own build, places two copies of the abstract in it, puts one chip net
on every reserved track, routes the nets with the router over the abstracts with the installed
technology LEF, and checks the routes against the abstract and the block's GDS. The figures below
come from the trial on release 2.1's views (abstract, pin file and GDS of the clean build of commit
00d7dff). Release 2.2's abstract and pin file are byte for byte release 2.1's, and the trial on its
views is in section Release 2.2's views.

Top and placements
------------------

The top is 195.792 × 620.544 um. Its M6 tracks are at y = 0.016 + 0.064 *k* and its M7 tracks at
x = 0.016 + 0.064 *k*, the platform's pattern from the top's origin, and its reserved set is every
fourth track from the first, as the integration notes assume (section Orientation and the track
grid).

.. list-table::
   :header-rows: 1

   * - Configuration
     - South copy
     - North copy
     - Channel between them
   * - stacked
     - R0 at (3.072, 3.072)
     - R0 at (3.072, 316.416)
     - 12.294 um
   * - mirrored
     - R0 at (3.072, 3.072)
     - MX at (3.072, 316.454), y ≡ 0.038 um (mod 0.256 um)
     - 12.332 um

The locations of the R0 copies are multiples of 0.768 um, so their pins are on the chip's M4 and M5
tracks too. The north edge and the west half of the south edge carry pins, so the copies cannot
abut (section Edges and abutment). In the mirrored pair both north edges face the channel, with
110 pins each, and 220 M4 tracks (10.56 um) let each of those nets leave on its own track with about
0.9 um to spare on each side. No pin net was routed, so the channel is a planning figure.

Each configuration has one chip net on every reserved M6 track across each copy, with pins on the
top's west and east edges at the track's y (2 × 1,176 nets), and one on every reserved M7 track
through both copies, with pins on the top's north and south edges (741 nets).

The check
---------

``scripts/check_integration_trial.py`` passes a route only if every chip net is routed, runs on its
own reserved track (the expected layer and coordinate) for its whole length across each copy's
outline, the router's marker report exists and is empty, and no chip wire overlaps a shape of the
block's GDS (placed at each copy's location and orientation) or of the abstract on M6 and M7, or
comes closer to one than the minimum spacing (0.032 um) or the wide-metal spacing (0.072 um beside
a shape wider than 0.033 um). Its eleven cases (``tests/cases/trial``, written by
``make_cases.py``) run first: two good tops pass, and nine bad ones fail with their lines, among
them an MX copy at a multiple of 0.064 um, a GDS or an abstract with a shape on a reserved track,
a wide GDS shape 0.040 um from a chip wire, a net that jogs off its track inside a copy, an
unrouted net, a missing net, a router marker and a missing marker report.

Results
-------

.. list-table:: Release 2.1's views, ``make integration-trial`` (315 s in all)
   :header-rows: 1

   * - Configuration, route
     - M6 nets on track
     - M7 nets on track
     - Router markers
     - GDS and abstract faults
     - Route, check (s)
   * - stacked, global router's plan
     - 2,323 of 2,352
     - 716 of 741
     - 0
     - 0
     - 192, 24
   * - stacked, guided
     - 2,352 of 2,352
     - 741 of 741
     - 0
     - 0
     - 4, 26
   * - mirrored, global router's plan
     - 2,347 of 2,352
     - 740 of 741
     - 0
     - 0
     - 9, 24
   * - mirrored, guided
     - 2,352 of 2,352
     - 741 of 741
     - 0
     - 0
     - 3, 27

The GDS check read 197,845 M6 and 188,234 M7 shapes of the two copies. With a guide one gcell
(0.57 um) wide along its own track for each net, as the chip must give them, the router put every
net on its reserved track, and the trial passes on that route. On the global router's own plan some
nets near the copies' edges leave their tracks into the channel or the margins, and others follow
on the tracks they take (for example ``m6_u_north_0269`` leaves its track and runs down M7 on
``m7_0687``'s reserved track). The misses come from the global router's plan over gcells, not from
a blocked track: every track carried its net on the guided route. The global route's result is
printed on every run and kept as an open item, and the guided route decides the trial.

What failed on the way
----------------------

* Building the top and routing it in one session, on the global router's plan: 3 M6 and 6 M7 nets
  off track in the stacked pair. Moving the north copy up by 0.768 um moved the failing tracks with
  it. Allowing congestion or giving no congestion iterations changed nothing; infinite capacity,
  a signal layer range of M6 to M7, copies on multiples of 3.84 um and layer adjustments of 1.0 on
  M2 to M5 made it worse or stopped the global router for lack of capacity. A 0.768 um gcell grid
  set in the database was ignored by it.
* The guided route in the session that built the top left 111 markers and 603 M7 nets off track.
  The same guides on the top read back from its DEF gave no marker and every net on track, so the
  trial builds the top and routes it in two sessions. After that split the global route missed 29
  M6 nets in the stacked pair where it had missed 3, repeatably. We do not know why the session
  matters.
* An empty list of copies built a top with no copies and passed; it is now treated as unset.
* The check's own faults (no pins read at a section end, rectangle parsing, a wrong token in the
  jog case) were found by its cases and mended.

Bad inputs at full size
-----------------------

These ran once, in scratch folders, to see that the trial fails on a wrong view:

* The north copy as MX at y = 316.416 um (a multiple of 0.064 um): the global router stopped for
  lack of capacity, with 1,913 nets that must cross into the copy's area and 1,121 tracks counted
  there. The guided route ran for 2,100 s with 387,925 violations and was stopped, so the trial's
  detailed route is now bounded at 900 s. The guided R0 routes checked against an MX copy at that
  location carried 0 of 1,176 reserved tracks, with 12,584 M6 overlaps with the block's GDS and
  1,176 with the abstract.
* An abstract with one M6 shape on the reserved track at block y = 150.032 um: the track check
  counts 1,175 of 1,176 open, the guided route leaves 584 markers with 2,319 of 2,352 M6 and 693 of
  741 M7 nets on track, and the global router stops. The check fails.
* A block GDS with an M6 shape on that track: the check reports 2 overlaps, one for each copy, and
  fails.

Release 2.2's views
-------------------

``make handoff`` on release 2.2's layout (the ECO's, build of this commit's flow) wrote an abstract
and a pin file byte for byte release 2.1's and ran the trial on them and on release 2.2's GDS, at 4
threads in 9 minutes with the rest of the hand-off. The counts are release 2.1's, and the GDS checks
read the ECO's shapes (201,198 on M6 and 189,617 on M7 in the two copies)::

    integration trial stacked global:  M6 2323 of 2352, M7 716 of 741 on track, 0 markers,
                                       0 GDS and abstract faults; OPEN (listed open item)
    integration trial stacked guided:  M6 2352 of 2352, M7 741 of 741 on track, 0 markers,
                                       0 GDS and abstract faults; pass
    integration trial mirrored global: M6 2347 of 2352, M7 740 of 741 on track, 0 markers,
                                       0 GDS and abstract faults; OPEN (listed open item)
    integration trial mirrored guided: M6 2352 of 2352, M7 741 of 741 on track, 0 markers,
                                       0 GDS and abstract faults; pass

Not checked
-----------

End-of-line, corner and the other LEF58 spacing rules, and the via layers. Pin nets in the channel.
MY and R180 placements. The block's reserved-track pattern is the check's argument (0.016 um and
0.256 um), not read from the block's DEF. The guided route fixes each net's layer and gcell row or
column, so it does not test the global router.
