=========================
rxc integration notes
=========================

The switch places 18 copies of ``rxc_top``, one for each x8 port. Each copy is a flat ASAP7 hard
block of about 77,600 cells and 14 SRAM macros, timed at 1.0 GHz at SS (0.63 V, 100 C) and at FF.
The PHY connects on the west edge, the transmit data link layer on the south edge and the switch
core on the east edge. Clocks, resets, scan and the management ring use the north edge. The ports
and registers are listed in the interface document (rxc interface), and the block's function is
described in the specification (rxc flit-mode receive checker).

These notes describe release 3.0, the 1.1 GHz speed grade, which comes first below, and then
release 2.2. Release 2.2 is release 2.1's routed block with a functional ECO, and release 2.1 is
release 2.0 with its hold repair done again, so the sections after the change lists keep release
2.0's figures wherever the later releases leave them as they were (outline, pins, tracks, grid,
abstract, resets). Release 2.2's layout is run eco-02, and run signoff-08 is the
sign-off command's full run on that layout. The hand-off views, the integration trial and the
timing model check are ``make handoff`` and ``make view-check`` on the same layout. Release 2.1's
layout is run layout-14 with its sign-off run signoff-07, and release 2.0's layout is run layout-13
with its sign-off run signoff-06. Every figure names its source. Some
figures were read or computed for these notes from the files of run layout-13 (the routed DEF, the
pin order file and the flow's scan chain report) because no run record gives them, and they are
marked "layout-13". Figures that depend on the SRAM macros' timing or power are estimates, because
the macros have typical views only (section Estimates).

Changes in release 3.0.1
========================

Release 3.0.1 mends one assertion of the RTL: the start finder's check that every earlier flit
has its verdict when a beat 0 reaches stage 3 now holds only while the link is up, because a flit
cut by a link drop at the second edge after its beat 3 never gets a verdict (design review, row
93). A chip simulation of release 3.0's RTL with assertions enabled can stop on that check at a
legal link drop; release 3.0.1's does not. No gate changes: synthesis and the layout give release
3.0's netlist and routed DEF byte for byte, so the GDS, abstract, timing models, constraints and
every figure of release 3.0 stand, and a chip that holds release 3.0's views needs only the new
RTL.

Changes in release 3.0
======================

Release 3.0 is a new layout of release 2.2's function, built for a core clock of 909 ps (1.1 GHz)
at SS, on release 2.2's outline, pins, pin order and reserved tracks (specification, Release 3.0:
the 1.1 GHz grade). The same layout is signed off at 909 ps and at 1.0 ns, so a chip at either
clock takes it. A release 3.0 copy takes a release 2.2 copy's place in the floorplan with nothing
moved: the sign-off command's frozen check holds its ports, pins, pin order and outline to release
2.2's routed block, built from release 2.2's own commit. The chip takes new GDS, LEF abstract,
netlist, SPEF, timing models, scan chain report and constraints.

* Function. Nothing changes at the ports or registers. The two RTL changes are combinational
  rewrites between the same registers, proved equal to release 2.2's RTL, so every latency stays:
  the Ack/Nak schedule (5 edges), the descriptor and the ECRC result (*R* + 4 and *R* + 7), the
  cycle in which ECRC Check Enable is read for a TLP, and the rule that a result never comes
  before its descriptor.
* Constraints. The chip's SDC for the block differs between the grades only in the core clock's
  period: ``rxc_func.sdc`` and ``rxc_views.sdc`` at 1.0 ns, and ``fast/rxc_func.sdc`` and
  ``fast/rxc_views.sdc`` at 909 ps, in the hand-off folder. Every other clock, uncertainty, derate
  and port budget is the specification's, the south ports' 650 ps included, so at 909 ps the
  block keeps 229 ps of the cycle inside for them. The hand-off SDC files are now written out in
  full, so each reads on its own, with the sign-off command's SDC helper, which the top provides.
* Timing models. ``make handoff`` writes ``rxc_slow.lib`` and ``rxc_fast.lib`` for each grade, one
  session a corner, from the same routed block and each grade's views SDC. The models hold no clock
  period, and the two grades' files came out byte for byte the same.
* Register crossing. On release 3.0's tree the request toggle reaches the first synchronizer flop
  116 to 39 ps before the core clock's edge there at SS and 86 to 45 ps before it at FF (release
  2.2: 126 to 55 and 94 to 56 ps). A ring write therefore still applies from core cycle 11 or 12
  after its last ring word at 1.0 ns and from cycle 12 or 13 at 909 ps, with the ring at 2.5 ns
  (interface, When an access takes effect). ``make speed-baseline`` fails if the offset leaves the
  range in which those windows hold.
* Scan. The chains are stitched anew on the new placement: 17 chains of 163 to 1,112 flops. The
  tester's patterns must be written again from the new scan chain report.
* Reserved tracks. The abstract keeps 1,176 of 1,176 reserved M6 tracks and 741 of 741 M7 tracks
  open, and the integration trial of ``make handoff`` routed a chip net on every one across two
  copies on guided routes, with no router marker.

Changes in release 2.2
======================

Release 2.2 keeps release 2.1's outline, pins, abstract, grid, placement, clock tree and routes
but for the ECO's cells and their neighbours (specification, Release 2.2 ECO). A copy of release 2.2
takes the place of a release 2.1 copy in the chip's floorplan unchanged. The chip takes new timing
models, SPEF, netlist and GDS.

* Function. ECRC Check Enable now counts for a TLP as it stood when its start was served, and a
  change of Multiple Header Recording Enable applies from the cycle after the write, both as the
  interface states them. Release 2.1 applied each up to two cycles and one cycle later. No port,
  register or budget changed.
* SRAM inputs. Every macro input now keeps within 217 ps of slew, 10 ps inside the macro views'
  tables, which sign-off's electrical check judges. Release 2.1 had 47 inputs past the tables at
  SS. The macros' own timing in the chip's flat analysis is characterized only within the tables.
* Scan. Two scan flops join chain 14 (scan_in[14] to scan_out[14]), which grows from 1,112 to 1,114
  flops. The other chains are unchanged. The tester's pattern set must be written again for the
  new chain.
* Reserved tracks. The integration trial of ``make handoff`` routed a chip net on every reserved
  track across two copies (section Reserved tracks).

.. list-table:: Release 2.1 and release 2.2 as the chip sees them
   :header-rows: 1
   :widths: 30 22 22 26

   * - Item
     - Release 2.1
     - Release 2.2
     - Source of the release 2.2 figure
   * - Die, core, pins, pin order file
     - 189.648 × 301.050 um, 1,487 pins
     - the same; ``rxc_pins.csv`` byte for byte release 2.1's
     - ``make handoff``
   * - LEF abstract, reserved tracks open on M6 and M7
     - 1,176 and 741 of 1,176 and 741
     - the same abstract byte for byte; 1,176 and 741
     - ``make handoff`` (track check)
   * - Placed cells, registers
     - 91,691, 17,968
     - 92,295, 17,970
     - sign-off
   * - Slowest SRAM input, SS, sign-off's extraction
     - 304.4 ps
     - 130.9 ps
     - ``make macro-slew``
   * - ``core_clk`` insertion delay, flops' mean, SS and FF
     - 251.7, 149.5 ps
     - 251.9, 149.6 ps
     - ``make clock-report`` (extracted)
   * - Hold at the input ports, FF
     - +18.2 ps or more (``make routed-timing``)
     - +18.5 ps or more (``phy_rx_data[340]``)
     - ``make routed-timing``
   * - Setup at SS, hold at FF (func)
     - +19.2, +4.2 ps
     - +19.2, +4.0 ps
     - run signoff-08
   * - Cell power, whole workload run (power less macro power)
     - 57.5 mW
     - 57.6 mW
     - run signoff-08
   * - Cell power over the workload's busiest window
     - 67.3 mW
     - 67.4 mW
     - ``signoff/rxc_busy.toml``
   * - Static IR drop, VDD
     - 1.36 %
     - 1.36 %
     - run signoff-08

The timing models change only where the ECO's cells sit on port paths, and every compared arc of
the new models agrees with the routed block within 0.34 ps at both corners (``make view-check`` in
run release-2.2). Every input port meets hold at FF with 18.5 ps or more on the flow's extraction
against the specification's 10 ps floor, every output keeps its load limit of 92.16 fF, and the
port budgets are unchanged. The chip's flat timing should read the SRAM inputs within the 227 ps of
their views' tables; the block leaves at least 96 ps of that at SS on sign-off's extraction.

Changes in release 2.1
======================

Release 2.1 has release 2.0's RTL, netlist, outline, macro placement, pins, abstract, grid,
placement and clock tree. Only the hold repair changed (specification, Clock tree and hold repair):
the block now has 5,733 hold cells where release 2.0 had 23,730, and draws less power. A copy of
release 2.1 takes the place of a release 2.0 copy in the chip's floorplan unchanged. The chip takes
the new timing models, SPEF, netlist and GDS, and the new power figures.

.. list-table:: Release 2.0 and release 2.1 as the chip sees them
   :header-rows: 1
   :widths: 30 22 22 26

   * - Item
     - Release 2.0
     - Release 2.1
     - Source of the release 2.1 figure
   * - Die, core, pins, pin order file
     - 189.648 × 301.050 um, 1,487 pins
     - the same; ``rxc_pins.csv`` byte for byte release 2.0's
     - ``make handoff``
   * - LEF abstract, reserved tracks open on M6 and M7
     - 1,176 and 741 of 1,176 and 741
     - the same abstract byte for byte; 1,176 and 741 of 1,176 and 741
     - ``make handoff`` (track check)
   * - Supply grid and M9 supply pins
     - grid of release 2.0
     - unchanged
     - flow, run layout-14
   * - Placed cells, of them hold cells
     - 109,709, 23,730
     - 91,691, 5,733
     - sign-off and ``make hold-cell-check``
   * - ``core_clk`` insertion delay, flops' mean, SS and FF
     - 251.0, 149.0 ps
     - 251.7, 149.5 ps
     - ``make clock-report`` (extracted)
   * - Output ports' load limit in the models
     - 92.16 fF on all 872
     - 92.16 fF on all 872
     - ``make handoff``
   * - Hold at the input ports, FF, sign-off
     - +17.2 ps or more
     - +15.6 ps or more (``phy_rx_data[55]``)
     - run signoff-07
   * - Cell power, whole workload run (power less macro power)
     - 61.8 mW
     - 57.5 mW
     - run signoff-07
   * - Cell power over the workload's busiest window
     - 72.9 mW
     - 67.3 mW
     - ``signoff/rxc_busy.toml``
   * - Static IR drop, VDD and VSS
     - 1.37 % and 1.34 %
     - 1.36 % and 1.34 %
     - run signoff-07

The timing models change where the port paths now carry other hold cells. Every compared arc of the
new models agrees with the routed block within 0.34 ps at both corners (``make view-check``). Hold
buffers drive no output port, so each output keeps the load limit of release 2.0. The input ports'
hold requirements in the models moved by a few picoseconds either way, and every input port meets
hold at FF with the specification's 10 ps floor on the sign-off extraction. The table gives the arcs
that the check picks in each release, as in section Timing models below. The west inputs carry fewer
hold cells, so they need 2.5 ps more hold at the pin at FF and 14.8 ps more at SS, where the chip's
insertion delay leaves far more room.

.. list-table:: Port arcs of the routed block, slack in ps (``make view-check``)
   :header-rows: 1
   :widths: 28 10 15 15 16 16

   * - Arc
     - Check
     - SS, 2.0
     - SS, 2.1
     - FF, 2.0
     - FF, 2.1
   * - west, worst by hold
     - hold
     - −137.57
     - −152.35
     - −102.01
     - −104.50
   * - west, median by setup
     - setup
     - 648.34
     - 652.70
     - 654.97
     - 660.15
   * - south output
     - setup
     - −57.42
     - −54.87
     - 104.96
     - 106.93
   * - east output
     - setup
     - −106.84
     - −108.09
     - 150.45
     - 146.63
   * - north ring input
     - hold
     - 27.03
     - 25.73
     - 5.26
     - 7.06
   * - north ring output
     - setup
     - 1,216.32
     - 1,213.24
     - 1,301.14
     - 1,299.71

Changes in release 2.0
======================

Release 2.0 has the ports, the function and the port budgets of release 1.1 at 1.0 GHz. The TLP
parser no longer stores beats for the ECRC and holds waiting beats with clock gates, which saves
standard-cell area and power, and the outline was made smaller at the new RTL freeze
(specification, Cells and area). A copy of release 2.0 cannot take the place of a release 1.1 copy
in the chip's floorplan unchanged, because the outline, the pin coordinates, the placement offsets
of mirrored copies, the clock insertion delay and every hand-off view are new.

.. list-table:: Release 1.1 and release 2.0 as the chip sees them
   :header-rows: 1
   :widths: 30 22 22 26

   * - Item
     - Release 1.1
     - Release 2.0
     - Source of the release 2.0 figure
   * - Die (um)
     - 197.424 × 313.470
     - 189.648 × 301.050
     - sign-off, run signoff-06
   * - Core (um)
     - 193.104 × 309.150, from (2.16, 2.16)
     - 185.328 × 296.730, from (2.16, 2.16)
     - sign-off, run signoff-06
   * - Signal pins
     - 1,487
     - 1,487, same edges, order and layers
     - ``rxc_pins.csv`` of both releases
   * - MY location, x mod 0.256 um
     - 0.240
     - 0.080
     - layout-13 (section Orientation and the track grid)
   * - MX location, y mod 0.256 um
     - 0.162
     - 0.038
     - layout-13
   * - Reserved tracks open, M6 and M7
     - 1,225 and 772
     - 1,176 and 741
     - ``make handoff``
   * - M9 supply pins, VDD and VSS
     - 32 and 33
     - 31 and 31
     - layout-13, ``rxc.lef``
   * - M5 supply strap pitch per rail (um)
     - 1.35
     - 2.7
     - layout-13
   * - ``core_clk`` insertion, flops' mean, SS and FF (ps)
     - 290.7 and 168.1
     - 251.0 and 149.0
     - ``make clock-report``, extracted
   * - Port registers off that mean, SS and FF (ps)
     - 16.7 and 14.7
     - 10.4 and 8.8
     - ``make clock-report``, extracted
   * - Hold at every input port, FF (ps)
     - 17.7 or more, west 27.1
     - 17.3 or more, west 19.7
     - ``make routed-timing``
   * - Setup at SS and hold at FF, functional mode (ps)
     - +28.9 and +15.5
     - +31.9 and +14.6
     - sign-off, run signoff-06
   * - Scan chain lengths, core and ring
     - 1,392 to 1,393, and 163
     - 1,111 to 1,112, and 163
     - layout-13, scan chain report
   * - Power over the workload run, whole block and cells alone (mW)
     - 179.6 and 75.7
     - 165.5 and 61.8
     - sign-off, run signoff-06
   * - Static IR drop, VDD and VSS
     - 1.04 % and 1.00 %
     - 1.37 % and 1.34 %
     - sign-off, run signoff-06
   * - ECRC result at the header queue, cycles after the gate
     - *R* + 17
     - *R* + 7
     - specification, Latency

Release 1.1's figures come from its sign-off run signoff-05, the clock report of run release-1.1
and the timing and track checks of run eco-01. The clock, power and IR figures of both releases
rest on the typical-only SRAM views and are estimates.

Outline and pins
----------------

The origin is still the lower-left corner of the die and the core still starts at (2.16, 2.16), so
the east edge moves 7.776 um and the north edge 12.420 um toward the origin. Every signal pin keeps
its edge, its place in the order and its layer, and sits on the block's M4 or M5 tracks as before,
but its coordinates are new and must be taken from the new ``rxc_pins.csv``. For example,
``core_clk`` moves from x = 98.700 um to x = 94.812 um, and the west pins now span y = 2.268 to
298.764 um instead of 2.316 to 311.148 um. The stretch of the south edge without pins now starts
at x = 94.152 um.

Track offsets
-------------

R0 copies are placed as before, at multiples of 0.256 um for the reserved tracks and of 0.768 um
to keep every pin on the chip's M4 and M5 tracks as well. Mirrored copies need new offsets, 0.080 um
in x for MY and 0.038 um in y for MX (section Orientation and the track grid). A mirrored copy
placed at release 1.1's offsets would have its reserved tracks off the chip's tracks, by 0.032 um
for MY and 0.004 um for MX.

Supply grid and power
---------------------

The flow now draws the whole grid, with release 1.1's three 0.032 um M6 and M7 straps between
reserved tracks from the start, so there is no metal-only ECO on the routed block. The M5 straps of
each rail are 2.7 um apart instead of 1.35 um, because the straps and their via stacks crowded M3
and M4 on the smaller outline (specification, Power grid). The M9 supply pins keep their width of
1.6 um and their pitch of 6.0 um. Cell power over the workload run fell from 75.7 mW to 61.8 mW,
and the sign-off static drop rose from 1.04 % to 1.37 % on VDD and from 1.00 % to 1.34 % on VSS,
within the limit of 3 % (section Power).

Timing models
-------------

Every view was rebuilt from the new layout (``make handoff``), and the Liberty models agree with
the routed block within 0.37 ps on every compared arc at both corners (``make view-check``). The
table compares the arcs that the check picks in each release. Each arc is the worst port of its
group in its own release, so the port may differ between the two. The slack counts the port budgets
from the clock at the block's pin, as the model does, so it carries the block's insertion delay.

.. list-table:: Port arcs of the routed block, slack in ps (``make view-check``; 1.1: run eco-01)
   :header-rows: 1
   :widths: 28 10 15 15 16 16

   * - Arc
     - Check
     - SS, 1.1
     - SS, 2.0
     - FF, 1.1
     - FF, 2.0
   * - west, worst by hold
     - hold
     - −177.75
     - −137.57
     - −111.60
     - −102.01
   * - west, median by setup
     - setup
     - 678.89
     - 648.34
     - 668.65
     - 654.97
   * - south output
     - setup
     - −105.31
     - −57.42
     - 79.84
     - 104.96
   * - east output
     - setup
     - −128.50
     - −106.84
     - 144.06
     - 150.45
   * - north ring input
     - hold
     - 20.82
     - 27.03
     - 1.56
     - 5.26
   * - north ring output
     - setup
     - 1,204.79
     - 1,216.32
     - 1,294.59
     - 1,301.14

Most of the shift follows from the shorter insertion delay, because the clock reaches the
registers about 40 ps sooner at SS and 19 ps sooner at FF. That takes setup slack from the inputs
and gives it to the outputs. Once the chip's tree makes up the insertion delay, the west inputs hold
by 19.7 ps or more at FF, against 27.1 ps in release 1.1 (section Insertion delay).

Function and port budgets
-------------------------

The ports, their function and their timing budgets are unchanged, and the block's constraint files
are the same as release 1.1's. The ECRC results reach the header queue 10 cycles sooner. A checked
descriptor, and every descriptor queued behind it, can therefore leave on ``sw_hdr`` up to 10
cycles sooner, and the ECRC Error and Poisoned events that are raised at read-out can come sooner
as well. Descriptors, parser errors and credit decisions keep their timing, 13 cycles from the west
pins for the last beat of a flit at line rate (specification, Latency). One fault was corrected.
Release 1.1 could send an ECRC result for a descriptor that the full header queue had dropped,
which could flag a good descriptor with an ECRC error and stop the queue's read side. Release 2.0
marks no digest for a dropped descriptor (specification, Beat storage).

Outline and placement
=====================

Outline
-------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Outline
     - Size (um)
     - Area (um²)
   * - Die
     - 189.648 × 301.050
     - 57,093.5
   * - Core
     - 185.328 × 296.730, from (2.16, 2.16)
     - 54,992.4

The outline was fixed at the RTL freeze of release 2.0 (commit 7ec3b74), from the scan netlist at
45 % utilization, and the sign-off goals keep the die area at 57,094 um² or less (run signoff-06
read 57,093.5 um²). The block's origin is the lower-left corner of the die. West and east are the
long edges. Signals route on M2 to M7, and M8 and M9 carry only the power grid.

The core sits 2.16 um inside every die edge. No cell is placed in that margin, which holds only the
signal pins on the die edge and the wires that reach them. The supply straps stop at least 2.1 um
short of the edges (layout-13).

Orientation and the track grid
------------------------------

Every fourth M6 and M7 track of the block is reserved for the chip's wires across it (section
Reserved tracks). Those tracks are useful to the chip only if they fall on the chip's own tracks,
and this depends on the orientation, because neither side of the die is a whole number of M6 and
M7 track pitches. The track grid below is that of the routed DEF of run layout-13.

.. list-table:: Block tracks (layout-13)
   :header-rows: 1
   :widths: 12 16 32 40

   * - Layer
     - Direction
     - Tracks (um)
     - Last track
   * - M4
     - horizontal
     - y = 0.012 + 0.048 *k*
     - y = 301.020, 0.030 um from the north edge
   * - M5
     - vertical
     - x = 0.012 + 0.048 *k*
     - x = 189.612, 0.036 um from the east edge
   * - M6
     - horizontal
     - y = 0.016 + 0.064 *k*
     - y = 301.008, 0.042 um from the north edge
   * - M7
     - vertical
     - x = 0.016 + 0.064 *k*
     - x = 189.584, 0.064 um from the east edge

A mirrored copy has its tracks shifted against those of an unmirrored copy. The table below assumes
that the chip's M6 and M7 tracks follow the same pattern from the chip's origin and that the chip
counts its reserved tracks as every fourth track from its first. For each orientation it gives the
placement location (the lower-left corner of the placed copy, as used by DEF and by the placement
command) modulo 0.256 um at which the copy's reserved tracks fall on the chip's reserved tracks. A
mirrored track lands at the location plus the die size less the track's own coordinate, so the
offsets are 0.032 um less the die width or height, modulo 0.256 um. If a location differs from these
values by a multiple of 0.064 um, the reserved tracks still fall on chip tracks, but on a different
set of every fourth track. The last column shows whether the pins can fall on the chip's M4 and M5
tracks (pitch 0.048 um, starting at 0.012 um) at the same time.

.. list-table:: Placement location that puts the reserved tracks on the chip's reserved set (layout-13)
   :header-rows: 1
   :widths: 16 14 14 56

   * - Orientation
     - x mod 0.256 um
     - y mod 0.256 um
     - Pins on the chip's M4 and M5 tracks
   * - R0 (N)
     - 0
     - 0
     - every pin, with x and y both multiples of 0.768 um
   * - MY (FN)
     - 0.080
     - 0
     - west and east pins (M4) with y a multiple of 0.768 um. North and south pins (M5) are at
       best 8 nm off track, with x ≡ 0.080 or 0.592 um (mod 0.768 um).
   * - MX (FS)
     - 0
     - 0.038
     - north and south pins (M5) with x a multiple of 0.768 um. West and east pins (M4) are at best
       8 nm off track, with y ≡ 0.038 or 0.550 um (mod 0.768 um).
   * - R180 (S)
     - 0.080
     - 0.038
     - none. All pins are at best 8 nm off track.

For example, an MX copy at y = 400.678 um has its reserved M6 tracks on the chip's reserved set,
and its west and east pins sit 8 nm below the chip's M4 tracks. At y = 400.166 um the reserved
tracks are on the same set and the pins sit 8 nm above the chip's tracks. An MX copy at a y location
that is a multiple of 0.064 um has its reserved tracks 0.026 um off the chip's tracks, and an MY
copy at such an x location has them 0.016 um off. Placing a mirrored copy with its location on the
chip's track grid does not put its reserved tracks on track. The location must carry the offset
from the table.

A rotation by 90 or 270 degrees would make the reserved M6 tracks vertical and put the M4 pins on
horizontal edges, so rotated placements cannot be used. R0 is the only orientation that keeps both
the reserved tracks and every pin on the chip's grids.

The integration trial of ``make handoff`` (run trial-01) placed two copies of the abstract in a
small top, R0 over R0 at locations that are multiples of 0.768 um, and R0 under MX at y ≡ 0.038 um
(mod 0.256 um). Every reserved M6 and M7 track of both copies lay on the chip's reserved set and
carried its chip wire. An MX copy at a multiple of 0.064 um has its reserved tracks 0.026 um off
the nearest chip track and 0.038 um off the nearest track of the chip's reserved set, and no route
across it closed. MY and R180 placements have not been routed.

Edges and abutment
------------------

Every edge has pins on the die boundary. M4 pins run along the whole west and east edges, M5 pins
run along the whole north edge, and M5 pins cover the west half of the south edge. Each pin is a
shape 0.084 um deep that touches the edge. The abstract blocks M1 to M5 over the whole die, so the
chip can reach a pin only from outside the outline. The block therefore assumes that each pin edge
has a routing channel outside it, and two copies cannot abut at an edge that carries pins. The
east part of the south edge, from x = 94.152 um (the end of the last pin) to the corner, 95.496 um
long, is the only stretch without pins (layout-13). The specification gives no spacing between
copies. The integration trial left a channel of 12.3 um between the north edge of the south copy
and the edge of the north copy that faces it, which is enough for each of the 220 pins facing each
other across it in the mirrored pair to leave on its own M4 track. No pin net was routed in it.

Pins
====

.. list-table:: Pins by edge (layout-13, ``rxc_pins.csv``)
   :header-rows: 1
   :widths: 10 36 10 10 34

   * - Edge
     - Ports
     - Pins
     - Layer
     - Span along the edge (um)
   * - west
     - ``phy_rx_*``
     - 515
     - M4
     - y = 2.268 to 298.764
   * - east
     - ``sw_*``
     - 793
     - M4
     - y = 2.172 to 298.860
   * - south
     - ``dl_*``
     - 69
     - M5
     - x = 2.652 to 94.140
   * - north
     - clocks, resets, ``scan_*``, ``ring_*``
     - 110
     - M5
     - x = 3.516 to 185.292

The pins use M4 and M5 so that none of them lands on a reserved M6 or M7 track. Each pin is 0.024 um
wide and sits on one of the block's M4 tracks (y = 0.012 + 0.048 *k* um) or M5 tracks
(x = 0.012 + 0.048 *k* um). Bus bits ascend along the edge, from south to north on the west and
east edges and from west to east on the south and north edges. On the north edge the order runs
``scan_in[15:0]``, ``scan_en`` and ``core_rst_n`` up to x = 55.356 um, then the ring clock, reset,
``ring_node_id`` and ring words up to x = 87.036 um. ``core_clk`` follows at x = 94.812 um, where
its trunk starts, and then ``scan_in[16]``, ``scan_out[16]`` and ``scan_out[15:0]``. The pin
positions in the DEF and in ``rxc_pins.csv`` agree for all 1,487 pins.

Pin order file
--------------

``make handoff`` writes ``rxc_pins.csv``, which has one row for each pin.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Column
     - Content
   * - ``edge``
     - ``west``, ``east``, ``south`` or ``north``
   * - ``order``
     - position along the edge, counted from 0 at the south end (west and east edges) or the
       west end (south and north edges)
   * - ``pin``
     - port name with its bit index, such as ``phy_rx_data[0]``
   * - ``layer``
     - pin layer
   * - ``x_um``, ``y_um``
     - centre of the pin shape, in um from the lower-left corner of the die

The supply pins are straps across the block (section Power) and are not in the file.

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 20 26 40

   * - Clock
     - Period
     - Uncertainty (setup, hold)
     - Loads
   * - ``core_clk``
     - 1.0 ns (1.0 GHz)
     - 30 ps, 10 ps
     - all logic except the ring node, and all 14 macros
   * - ``ring_clk``
     - 2.5 ns (400 MHz)
     - 75 ps, 10 ps
     - the ring node and its half of the register crossing

The two clocks are asynchronous to each other. They meet only in the register crossing and the reset
synchronizers, whose paths are bounded to one core period with no hold check. Both pins are on
the north edge. Inside the block each clock runs as a trunk on M6 and M7, and the tree was built
with a skew bound of 40 ps.

Insertion delay
---------------

The clock report (``make clock-report`` with ``CLOCK_EXTRACT=1``) measured the ``core_clk``
figures on the layout of run layout-14 with extracted parasitics. They are the mid-point of the
early and late arrival after the clock pin. The macro clock pins load the tree through their
typical views, so the figures are estimates. The report covers ``core_clk`` only. The ``ring_clk``
column is the sign-off command's mean arrival at the 95 ring port registers, which all lie within
0.9 ps of it (run signoff-07). Release 2.1 has release 2.0's tree, so the figures moved by under
1 ps from release 2.0's (251.0, 149.0, 78.6 and 44.7 ps).

.. list-table:: Clock arrival after the clock pin (ps; layout-14 and signoff-07, estimates)
   :header-rows: 1
   :widths: 10 22 26 20 22

   * - Corner
     - ``core_clk``, flops' mean
     - Port registers, mean and furthest off the flops' mean
     - Macro clock pins, furthest off the flops' mean
     - ``ring_clk`` port registers, mean
   * - SS
     - 251.7
     - 250.8, 12.0
     - 6.9
     - 79.4
   * - FF
     - 149.5
     - 149.7, 9.0
     - 3.9
     - 45.1

The port budgets are counted from the mean clock arrival at the block's registers. The constraints
take the port delays from the register clock pin nearest that mean, using ``at_mean_arrival`` from
the sign-off tools' SDC procedures, and the chip's timer needs the same procedure to read them. The
block keeps every port register and macro clock pin within 30 ps of the flops' mean (clock report),
and the sign-off command's clocks check passes (run signoff-07). That check takes its own mean over
the 2,431 ``core_clk`` port registers, 261.3 ps at SS and 165.2 ps at FF, and finds every one of
them within 14.2 ps (SS) and 9.8 ps (FF) of it.

The chip's tree must therefore bring ``core_clk`` to each copy's pin earlier, by the block's
insertion delay, than to the registers on the other side of the block's ports. That is 251.7 ps at
SS and 149.5 ps at FF, and ``ring_clk`` is handled the same way. Any amount by which the chip's tree
misses this counts against the chip's share of the port budgets. Of the functional inputs, the west
inputs leave the least room for hold. Every input port meets hold at FF by 15.6 ps or more with a
minimum input delay of 0 on the sign-off extraction (``phy_rx_data[55]``, run signoff-07), and by
18.2 ps or more on the flow's (``make routed-timing`` on run layout-14). Release 2.0 had 17.2 and
17.3 ps. A flat check at the top that reads a few picoseconds worse than the block alone therefore
still passes. If the block's registers see the clock later than
the PHY's registers, the PHY's minimum clock-to-output and wire delay must cover the difference. The
Liberty views time every port against the clock pin and include the insertion delay, but the chip's
tree builder must be given the figures above as the pin's insertion delay.

Port budgets
------------

The budgets below are the delay outside the block, counted from the mean clock arrival, with
minimum delays of 0. The constraints apply them with a ``BUFx2_ASAP7_75t_L`` driving every input
and 5 fF on every output.

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Edge
     - Ports
     - Budget outside the block
   * - west
     - ``phy_rx_*``
     - input 400 ps of 1.0 ns
   * - south
     - ``dl_*`` outputs
     - output 650 ps of 1.0 ns
   * - south
     - ``dl_tx_*``, ``dl_link_up``
     - input 650 ps of 1.0 ns
   * - east
     - ``sw_*`` outputs
     - output 500 ps of 1.0 ns
   * - east
     - ``sw_*`` inputs
     - input 500 ps of 1.0 ns
   * - north
     - ``ring_in_*``, ``ring_out_*``
     - 1.1 ns each way of 2.5 ns

The budgets of the scan ports and of ``ring_node_id`` are in their own sections below. Every south
and east port goes straight to or from a flop, and no combinational path runs from an input to an
output. The sign-off run met setup with +19.2 ps at SS in functional mode and hold with +4.2 ps at
FF, both on internal paths (run signoff-07; release 2.0: +31.9 and +14.6 ps).

Resets and link bring-up
========================

Resets
------

Each clock domain has an active-low reset pin, ``core_rst_n`` and ``ring_rst_n``. The chip can
assert either one asynchronously. Each reset is taken into its own domain, and into the other
domain's half of the register crossing, by a reset synchronizer. The synchronizer's output changes
only at a clock edge, and the logic behind it uses a synchronous reset. In functional mode the
constraints limit the path from each reset pin to its synchronizers to 1.0 ns and give it no hold
check. Both clocks must run during reset.

.. list-table:: Reset timing, in rising edges of the domain's clock after the pin changes
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Edge
   * - logic of the domain enters reset
     - 2nd after the pin falls
   * - ``sw_*_valid`` and ``dl_*_valid`` (core), or ``ring_out_valid`` (ring), held at 0
     - from the 3rd after the pin falls
   * - logic leaves reset, and the valids may rise again
     - 4th after the pin rises
   * - ring node takes words from ``ring_in_*``
     - from the 5th ``ring_clk`` edge after ``ring_rst_n`` rises

A packet whose header arrives at the 1st to 4th ring edge after ``ring_rst_n`` rises is lost, and
a request to this node in it gets no response. During a core reset alone the ring node keeps
forwarding packets for other nodes, and it answers a request to this node with an error response
(status 01, data 0). During a ring reset alone the core keeps checking traffic.

Link bring-up
-------------

A core reset clears the link state (expected sequence number and credits), the AER registers and
the header log. For this reason the chip must take the port's data link down with the core reset.
``dl_link_up`` is synchronous to ``core_clk`` and is registered on entry.

1. After the core reset, the block drops every beat until it sees ``dl_link_up`` = 1. The first
   cycle out of reset with ``dl_link_up`` = 1 counts as a rising edge.
2. In the cycle after the registered rising edge, ``link_start`` clears all per-link state and
   sets the six credit update flags.
3. The six initial updates leave on ``dl_fc_*``, one per cycle, in the order VC0 P, NP, CPL, then
   VC1 P, NP, CPL. Each one carries the allocated totals, with header credits modulo 256 and data
   credits modulo 4096.
4. The data link layer must finish flow control initialization only once the updates after
   ``link_start`` show the advertised credits for all six classes.

.. list-table:: Advertised credits, the same on VC0 and VC1
   :header-rows: 1
   :widths: 20 40 40

   * - Class
     - Header credits
     - Data credits
   * - P
     - 48
     - 256
   * - NP
     - 32
     - 16
   * - CPL
     - 32
     - 256

``link_start`` keeps the credits that the switch core still holds for TLPs of the old link. The
initial updates carry only the free credits, and these can be as low as 0, which a PCIe
initial advertisement cannot express. The releases of the old TLPs then raise the totals to the
advertised values. For a port that was idle, the six initial updates already carry the advertised
values. For example, if the core still holds 20 VC0 posted TLPs, the initial VC0 P update carries
28 header credits, and initialization waits until the releases bring it to 48.

After ``dl_link_up`` falls it must stay low for at least 32 core cycles, so that the last flit
judged before the drop can finish in the parser and the ECRC.

Scan
====

Scan is full scan with 17 chains, and no chain crosses a clock domain. The layout flow stitches the
chains after global placement. The RTL ties ``scan_out`` to 0, so only the layout netlist has the
chains.

.. list-table:: Chains (layout-13, scan chain report of the flow)
   :header-rows: 1
   :widths: 24 14 34 28

   * - Chain
     - Clock
     - Ports
     - Flops
   * - 0, 2, 4, 6, 9, 11 and 13
     - ``core_clk``
     - ``scan_in[n]``, ``scan_out[n]``
     - 1,111 each
   * - 1, 3, 5, 7, 8, 10, 12, 14 and 15
     - ``core_clk``
     - ``scan_in[n]``, ``scan_out[n]``
     - 1,112 each
   * - 16
     - ``ring_clk``
     - ``scan_in[16]``, ``scan_out[16]``
     - 163

That is 17,948 scan flops. The flops of the reset synchronizers are not on any chain. The ASAP7
scan flops have only an inverted output (QN), which drives the chain, so the data inverts at every
flop. A chain of odd length (1,111 or 163 flops) returns its input inverted at ``scan_out``, and a
chain of even length (1,112 flops) returns it unchanged. Clock gates take ``scan_en`` as their test
enable, so gated flops shift.

In shift mode both clocks run at 10 ns (100 MHz) and ``scan_en`` is 1. The test program changes
``scan_en`` only while the clocks are stopped, and it holds both resets inactive during shift. The
shift budgets split the period evenly, with 5.0 ns for the chip and 5.0 ns for the block.

.. list-table:: Scan port budgets (delay outside the block, from the mean clock arrival)
   :header-rows: 1
   :widths: 32 20 24 24

   * - Ports
     - Clock
     - Shift mode (max, min)
     - Functional mode (max, min)
   * - ``scan_in[15:0]``, ``scan_en``
     - ``core_clk``
     - 5.0 ns, 0
     - ``scan_en`` 0.5 ns, 0, held at 0
   * - ``scan_out[15:0]``
     - ``core_clk``
     - 5.0 ns, 0
     - 0.5 ns, 0
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``ring_clk``
     - 5.0 ns, 0
     - ``scan_out[16]`` 0.5 ns, 0

The chip's half covers its scan routing, which can cross much of the die to the next block on the
chain. The minimum delay of 0 means the block holds its first flop against data that changes at the
clock edge. In shift mode the functional ports keep their functional budgets, and the sign-off run
met shift setup with +4.75 ns at SS (run signoff-07). In functional mode ``scan_en`` is held at 0,
so ``scan_in`` carries no function there, but the timer still checks hold at the first flop of each
chain (20.4 ps or more at FF, ``make routed-timing`` on run layout-14). The project's scan shift
check passes on the layout of run layout-14 (``make scan-shift``), with 1,368 shift cycles through
all 17 chains and no mismatch.

Ring node identifier
====================

``ring_node_id[4:0]`` holds this copy's address on the management ring. It is a static strap, so
each copy's five pins are tied to that copy's own node address. The node compares the destination
field of every header word with it, and it places it in the source field of every response. The
pins are in the ring domain on the north edge (x = 57.948 to 59.580 um, M5), and the constraints
give them an input budget of 1.1 ns of the 2.5 ns ring period with a minimum of 0 in both modes.
Tied pins meet this.

Power
=====

The block has one supply, VDD and VSS, at 0.7 V nominal. Its supply pins are the straps of its top
mesh. On M9 these are 1.6 um wide and run the height of the core (y = 2.151 to 298.899 um), one
VDD strap and one VSS strap in every 6.0 um, with 31 straps on each rail (layout-13). The chip's
grid connects to these M9 straps from above. The routed DEF marks the M8 straps below them as pins
too, but the abstract gives only the M9 straps as pins and covers M8 with an obstruction, because
the chip cannot reach M8 under the M9 straps.

Below the mesh, M6 and M7 carry VDD and VSS in groups of three 0.032 um straps between two reserved
tracks, 347 straps on M6 and 218 on M7 (layout-13). M5 straps 0.216 um wide feed the cell rails and
the macros, and the straps of each rail are 2.7 um apart. The flow draws the whole grid, the thin
M6 and M7 straps included, so the routed block needs no metal change after routing (specification,
Power grid).

.. list-table:: Static IR drop, the block's own share (estimates)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Analysis
     - VDD
     - VSS
     - Limit
   * - sign-off, workload activity over the whole run, 161.2 mW (run signoff-07)
     - 9.55 mV (1.36 %)
     - 9.38 mV (1.34 %)
     - 3 % (21 mV)
   * - sign-off over the workload's full-rate window, 150 to 4,150 ns, 171.2 mW (run release-2.1)
     - 9.58 mV (1.37 %)
     - 9.42 mV (1.35 %)
     - 3 % (21 mV)
   * - project's own review, the timer's default activity (``make ir-review`` on run layout-14)
     - 61.1 mV (8.72 %)
     - 60.3 mV (8.61 %)
     - none, used to find hot spots
   * - release 2.0, sign-off, whole run, 165.5 mW (run signoff-06)
     - 9.56 mV (1.37 %)
     - 9.39 mV (1.34 %)
     - 3 % (21 mV)
   * - release 2.0, sign-off over the window, 176.8 mW (run release-2.0)
     - 9.59 mV (1.37 %)
     - 9.43 mV (1.35 %)
     - 3 % (21 mV)
   * - release 2.0, project's own review (``make ir-review`` on run layout-13)
     - 57.8 mV (8.26 %)
     - 60.1 mV (8.59 %)
     - none, used to find hot spots
   * - release 1.1, sign-off, whole run, 179.6 mW (run signoff-05)
     - 7.29 mV (1.04 %)
     - 6.98 mV (1.00 %)
     - 3 % (21 mV)
   * - release 1.1, sign-off, window (run ir-02)
     - 7.33 mV (1.05 %)
     - 7.01 mV (1.00 %)
     - 3 % (21 mV)
   * - release 1.1, project's own review (run eco-01)
     - 25.9 mV (3.70 %)
     - 25.8 mV (3.69 %)
     - none

The sign-off analysis runs at the typical corner with 3 mW in each macro (42 mW for the 14) and the
cells' power from the workload run, and it feeds each rail at every one of the block's 31 M9 straps.
The figure is only the block's own drop, and the drop in the chip's grid down to the M9 straps
comes on top of it. The worst drop lies at the data buffer's register files, at (81.2, 108.9) um on
VDD and (89.7, 142.1) um on VSS. Of release 2.1's 161.2 mW, the macros take 103.7 mW and the cells
57.5 mW, against 61.8 mW in release 2.0 (run signoff-06) and 75.7 mW in release 1.1 (run
signoff-05). The hold cells take 1.37 mW of the 57.5 mW, against 5.72 mW in release 2.0.

The window run (``signoff/rxc_busy.toml``) counts only the workload's full-rate stream, a valid
512-bit beat in every cycle with random payload, and is the block's busiest sustained case
(specification, Power grid). On the layout of release 2.1 it reads 171.2 mW, of which 67.3 mW in
the cells, and 9.58 mV (1.37 %) of drop on VDD and 9.42 mV (1.35 %) on VSS (run release-2.1,
estimate). Release 2.0 read 176.8 mW, 72.9 mW in the cells, and 1.37 % and 1.35 % (run
release-2.0).

The review rows are a probe with the timer's default activity, which is much busier than the
workload. On release 2.1 it reads 8.72 % and 8.61 % with its own power figure of 457 mW, against
8.26 % and 8.59 % and 452 mW on release 2.0. On release 2.0 it read more than twice the drop of
release 1.1 (396 mW), with the worst point in the west logic at about (54.4, 93.7) um.

Reserved tracks
===============

Every fourth M6 and M7 track is reserved for the chip's routes across the block. The block has no
shape on these tracks. The tracks are counted from the block's first track on each layer, and their
positions are measured from the lower-left corner of the die.

.. list-table:: Reserved tracks (layout-13, ``make handoff``)
   :header-rows: 1
   :widths: 12 16 44 14 14

   * - Layer
     - Direction
     - Position (um)
     - Pitch (um)
     - Count
   * - M6
     - horizontal
     - y = 0.016 + 0.256 *m*, up to 300.816
     - 0.256
     - 1,176
   * - M7
     - vertical
     - x = 0.016 + 0.256 *m*, up to 189.456
     - 0.256
     - 741

In the block's layout, each reserved track carries an obstruction as wide as a minimum-width wire
(0.032 um) across the whole die. The rule check finds no block shape on a reserved track, with
117,382 shapes on M6 and 46,571 on M7 checked (``make rule-check`` on run layout-13). The chip's
wires on these tracks must have minimum width. The block has no metal fill.

Every reserved track can carry a minimum-width chip wire, 1,176 of 1,176 on M6 and 741 of 741 on
M7. The supply straps on M6 and M7 are 0.032 um wide, as are the signal wires there, and they keep
the minimum spacing of 0.032 um to a wire on the reserved track beside them. The kit asks 0.072 um
beside a shape wider than 0.033 um, and the track check finds no reserved track closed by that rule.

The abstract ``rxc.lef`` covers M6 and M7 with stripes between the reserved tracks, each stopping
0.048 um from a reserved track's centre (half the wire width plus the minimum spacing), so every
reserved track is open from edge to edge. The stripes carry ``DESIGNRULEWIDTH 0.032``, so the chip's
router applies the minimum spacing to them. ``make handoff`` counts the reserved tracks in the
abstract on which a minimum-width wire keeps the technology LEF's spacing table, wide-metal rule
included, to every obstruction and pin (``abstract_tracks.rpt``). It checks that the tool's own
abstract, which covers each layer whole, fails that count with 0 of 1,176 and 0 of 741. The other
layers are single obstructions, apart from M9, which holds only the supply pins. The track check
judges the obstruction rectangles one at a time and reads none of the LEF58 rules.

``make handoff`` runs the integration trial on the abstract and GDS that it has just written (run
trial-01). Two copies stand in a small top on the chip's track grid, stacked as R0 over R0 and as a
mirrored pair, with one chip net on every reserved M6 track across each copy and one on every
reserved M7 track through both, 2 × 1,176 and 741 nets. When each chip net has a routing guide one
gcell wide along its own track, the router puts every net on its own reserved track across both
copies, with no router marker, no overlap with a shape of the block's GDS on M6 or M7 and no
spacing below the technology LEF's minimum or wide-metal spacing to one. On the global router's own
plan, which reads gcell capacity over the abstract, some nets leave their tracks near the copies'
edges: 29 M6 and 25 M7 nets in the stacked pair and 5 M6 and 1 M7 net in the mirrored pair, on
release 2.1's views and on release 2.2's, whose abstract is the same. The chip must therefore give its nets across a copy guides along their
tracks, or route them as pre-routes. No reserved track was found unusable.

Hand-off views
==============

``make handoff`` builds the views from the release layout in ``build/layout/final.def``. The layout
must exist already, either from ``make layout`` or from ``make signoff``, which runs synthesis, the
layout and the hand-off in turn. The target first runs the track check's own cases, then clears
``build/handoff`` and runs the router twice, one run per corner, and twice more for the 1.1 GHz
grade's models in ``build/handoff/fast``. A timing model written with two
corners loaded would take its delays from both. Each run reads the corner's cell libraries, the
macros' typical views, the routed DEF and ``rxc_views.sdc``, and extracts parasitics. The slow run
also writes the abstract, the reserved track count (section Reserved tracks) and the tool's own
abstract for the count to fail on. The target then copies the GDS, writes each grade's constraints
flat, runs the rule check, and runs the integration trial on the views it has written (section Reserved tracks). The tools that run each step are named in the project's tool notes (Tools).

``make view-check`` times twelve port arcs at each corner both on the routed block with its SPEF and
on the Liberty model in a wrapper, under the same budgets. On the layout of run layout-13 the two
agree within 0.37 ps on every arc, and a fast model written from the functional constraints, which
leave the clocks ideal, fails the comparison as it must. Time the models with propagated clocks. A
model carries the block's insertion delay in its arcs, and with an ideal clock at the model's pin
the timer takes it back out, which moved the arcs by 35 to 206 ps in a trial (run views-01).

.. list-table:: Files in ``build/handoff``
   :header-rows: 1
   :widths: 30 70

   * - File
     - Content
   * - ``rxc.gds``
     - layout of the routed block. The 14 macro cells in it are empty because the kit has no
       layout for them.
   * - ``rxc.v``
     - netlist of the routed block, scan chains included
   * - ``rxc.lef``
     - abstract, with signal pins on M4 and M5, supply pins on M9 and obstructions that leave the
       reserved tracks open (section Reserved tracks)
   * - ``abstract_tracks.rpt``
     - count of the open reserved tracks in ``rxc.lef``, which must equal the full count
   * - ``rxc.spef``
     - parasitics of the routed block, from the slow run. The platform has one set of
       extraction rules, so the fast run's copy feeds only its own timer.
   * - ``rxc_slow.lib``, ``rxc_fast.lib``
     - timing models at SS and FF, each written from a run with one corner loaded
   * - ``rxc_slow.timing.rpt``, ``rxc_fast.timing.rpt``
     - worst setup and hold of each clock as seen by that run
   * - ``rxc_views.sdc``
     - the constraints that the models were written with, at 1.0 GHz
   * - ``rxc_func.sdc``, ``rxc_shift.sdc``
     - the block's constraints for the functional mode at 1.0 GHz and the shift mode, each written
       out in full
   * - ``fast/rxc_slow.lib``, ``fast/rxc_fast.lib``, ``fast/rxc_views.sdc``, ``fast/rxc_func.sdc``
     - the same models, views constraints and functional constraints for the 1.1 GHz grade
   * - ``rxc_pins.csv``
     - pin order of the signal pins (section Pins)
   * - ``rule_check.rpt``
     - trunk wire off M6 and M7, padding violations and shapes on reserved tracks, each of which
       must be 0
   * - ``handoff_slow.log``, ``handoff_fast.log``
     - logs of the two runs

``rxc_views.sdc`` defines the two clocks as asynchronous, propagates them and holds ``scan_en`` at
0. It sets no driving cell, load, port budget or derate, because a driving cell would be counted
into every arc of the model and the chip sets its own. The models describe functional mode only.
The hand-off copies of the block's constraints are written out in full, so each reads on its own,
but for the sign-off command's SDC procedures (``at_mean_arrival``), which the functional constraints
source and the top must provide too.

Estimates
---------

The kit's macros (``fakeram7_64x256`` and ``fakeregfile_128x64``) have a typical timing view only,
and the block's timer uses it at both corners with a 10 % derate in place of 5 %. Every figure that
involves macro timing or macro power is an estimate:

* setup and hold slack on paths into and out of the macros
* the macro clock pin offsets and the insertion delay, since the tree was built against the macros'
  pin loads
* the power of 165.5 mW over the workload run (run signoff-06), with 3 mW assumed for each macro,
  and the static IR drop that depends on it
* the macro area, and so the utilization of the core

Open items
==========

* Two mutants of run signoff-06 survive, because no stimulus at the ports tells them apart
  (design review, section The surviving mutants). Mutant 16 clocks one header log staging slot on
  the falling edge. Mutant 102, new in the draw of release 2.0, takes the core reset away from the
  Ack/Nak unit's expected sequence number, which ``link_start`` also sets before the first beat is
  captured (section Link bring-up).
* The bench does not order the header queue's read-out and full-drop events against parser and
  DLPE events of the same cycle (design review, row 18).
* The static IR figures are the block's own share with the supply at every M9 strap. The chip's
  grid adds to them. The project's default-activity probe reads 8.26 % and 8.59 % on release 2.0,
  against 1.37 % and 1.35 % in the sign-off analysis over the workload's full-rate window.
* No chip-level route over the block has been checked beyond the integration trial, which routes
  no pin nets and checks the chip wires against the minimum and wide-metal spacing alone, not the
  LEF58 rules. On the global router's own plan some chip nets leave their tracks (section Reserved
  tracks).
