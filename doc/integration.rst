=========================
rxc integration notes
=========================

The switch places 18 copies of ``rxc_top``, one for each x8 port. Each copy is a flat ASAP7 hard
block of about 88,000 cells and 14 SRAM macros, timed at 1.0 GHz at SS (0.63 V, 100 C) and at FF.
The PHY connects on the west edge, the transmit data link layer on the south edge and the switch
core on the east edge. Clocks, resets, scan and the management ring use the north edge. The ports
and registers are listed in the interface document (rxc interface), and the block's function is
described in the specification (rxc flit-mode receive checker).

Every figure here names the run that produced it. Some figures were measured for these notes
because no run record gives them. They come from the released layout, the routed block after the
hold ECO (run layout-09), which is the layout of the sign-off run signoff-03, and they are marked
"release layout". Release 1.1 is that layout with its M6 and M7 supply straps redrawn at minimum
width by a metal-only ECO (run eco-01). Its cells, places, clock tree, pins and signal wires are
those of release 1.0, so every figure of the release layout holds for release 1.1, apart from the
power grid's (sections Power and Reserved tracks), which are given for both. Figures that depend on
the SRAM macros' timing or power are estimates, because the macros have typical views only
(section Hand-off views).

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
     - 197.424 × 313.470
     - 61,886
   * - Core
     - 193.104 × 309.150, from (2.16, 2.16)
     - 59,698

The outline was fixed at RTL freeze (commit 1437445) and has not changed since, and the sign-off
limits keep the die area at 61,887 um² or less. The block's origin is the lower-left corner of the
die. West and east are the long edges. Signals route on M2 to M7, and M8 and M9 carry only the power
grid.

The core sits 2.16 um inside every die edge. No cell is placed in that margin, which holds only the
signal pins on the die edge and the wires that reach them. The supply straps stop 2.1 um short of
the edges.

Orientation and the track grid
------------------------------

Every fourth M6 and M7 track of the block is reserved for the chip's wires across it (section
Reserved tracks). Those tracks are useful to the chip only if they fall on the chip's own tracks,
and this depends on the orientation, because neither side of the die is a whole number of track
pitches. In the block, the horizontal M6 tracks and the vertical M7 tracks start 0.016 um from the
south and west die edges and repeat every 0.064 um, as the platform lays them out. The last M7 track
is 0.032 um from the east edge, and the last M6 track is 0.046 um from the north edge. A mirrored
copy has its tracks shifted against those of an unmirrored copy.

The table assumes that the chip's M6 and M7 tracks follow the same pattern from the chip's origin
and that the chip counts its reserved tracks as every fourth track from its first. For each
orientation it gives the placement location (the lower-left corner of the placed copy, as used by
DEF and by the placement command) modulo 0.256 um at which the copy's reserved tracks fall on the
chip's reserved tracks. If a location differs from these values by a multiple of 0.064 um, the
reserved tracks still fall on chip tracks, but on a different set of every fourth track. The last
column shows whether the pins can fall on the chip's M4 and M5 tracks (pitch 0.048 um, starting
at 0.012 um) at the same time.

.. list-table:: Placement location that puts the reserved tracks on the chip's reserved set (track grid of the release layout)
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
     - 0.240
     - 0
     - west and east pins (M4) with y a multiple of 0.768 um. North and south pins (M5) are at
       best 8 nm off track, with x ≡ 0.496 or 0.752 um (mod 0.768 um).
   * - MX (FS)
     - 0
     - 0.162
     - north and south pins (M5) with x a multiple of 0.768 um. West and east pins (M4) are at best
       8 nm off track, with y ≡ 0.418 or 0.674 um (mod 0.768 um).
   * - R180 (S)
     - 0.240
     - 0.162
     - none. All pins are at best 8 nm off track.

For example, an MX copy at y = 400.546 um has its reserved M6 tracks on the chip's reserved set,
and its west and east pins sit 8 nm below the chip's M4 tracks. An MX copy at a y location that is
a multiple of 0.064 um has its reserved tracks 0.030 um off the chip's tracks, and an MY copy at
such an x location has them 0.016 um off. Placing a mirrored
copy with its location on the chip's track grid does not put its reserved tracks on track.
The location must carry the offset from the table.

A rotation by 90 or 270 degrees would make the reserved M6 tracks vertical and put the M4 pins on
horizontal edges, so rotated placements cannot be used. R0 is the only orientation that keeps both
the reserved tracks and every pin on the chip's grids. No placement of a copy in any orientation has
been routed or checked at chip level.

Edges and abutment
------------------

Every edge has pins on the die boundary. M4 pins run along the whole west and east edges, M5 pins
run along the whole north edge, and M5 pins cover the west half of the south edge. Each pin is a
shape 0.084 um deep that touches the edge. The abstract blocks M1 to M5 over the whole die, so the
chip can reach a pin only from outside the outline. The block therefore assumes that each pin edge
has a routing channel outside it, and two copies cannot abut at an edge that carries pins. The
east half of the south edge, from x = 98.7 um to the corner, is the only stretch without pins. The
specification gives no spacing between copies, and no layout with two copies side by side has been
built or checked.

Pins
====

.. list-table:: Pins by edge (release layout)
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
     - y = 2.316 to 311.148
   * - east
     - ``sw_*``
     - 793
     - M4
     - y = 2.172 to 311.292
   * - south
     - ``dl_*``
     - 69
     - M5
     - x = 2.700 to 98.028
   * - north
     - clocks, resets, ``scan_*``, ``ring_*``
     - 110
     - M5
     - x = 3.612 to 192.972

The pins use M4 and M5 so that none of them lands on a reserved M6 or M7 track. Each pin is 0.024 um
wide and sits on one of the block's M4 tracks (y = 0.012 + 0.048 *k* um) or M5 tracks
(x = 0.012 + 0.048 *k* um). Bus bits ascend along the edge, from south to north on the west and
east edges and from west to east on the south and north edges. On the north edge the order runs
``scan_in[15:0]``, ``scan_en`` and ``core_rst_n`` up to x = 59.2 um, then the ring clock, reset,
``ring_node_id`` and ring words up to x = 90.8 um. ``core_clk`` follows at x = 98.700 um, where
its trunk starts, and then ``scan_in[16]``, ``scan_out[16]`` and ``scan_out[15:0]``.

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

The clock report (``make clock-report`` with ``CLOCK_EXTRACT=1``) measured these figures on the
release layout with extracted parasitics. They are the mid-point of the early and late arrival
after the clock pin. The macro clock pins load the tree through their typical views, so the figures
are estimates. The ring clock figure comes from the timer's clock latency report on the same block
with the hand-off SPEF and spans the early-derated minimum to the late-derated maximum.

.. list-table:: Clock arrival after the clock pin (ps; release layout, estimates)
   :header-rows: 1
   :widths: 10 22 26 20 22

   * - Corner
     - ``core_clk``, flops' mean
     - Port registers, mean and furthest off the flops' mean
     - Macro clock pins, furthest off the flops' mean
     - ``ring_clk`` registers
   * - SS
     - 290.7
     - 290.7, 16.7
     - 9.3
     - 78 to 95
   * - FF
     - 168.1
     - 168.9, 14.8
     - 7.3
     - 44 to 54

The port budgets are counted from the mean clock arrival at the block's registers. The constraints
take the port delays from the register clock pin nearest that mean, using ``at_mean_arrival`` from
the sign-off tools' SDC procedures, and the chip's timer needs the same procedure to read them. The
block keeps every port register within the sign-off window of 30 ps of the mean, and the sign-off
command's clocks check passes on the release layout (run signoff-03).

The chip's tree must therefore bring ``core_clk`` to each copy's pin earlier, by the block's
insertion delay, than to the registers on the other side of the block's ports. That is 162 ps at
SS and 168 ps at FF, and ``ring_clk`` is handled the same way. Any amount by which the chip's tree
misses this counts against the chip's share of the port budgets. Hold at the west inputs leaves the
least room. Every input port meets hold at FF by 16.4 ps or more with a minimum input delay of 0,
the west inputs by 27.0 ps or more (run layout-09), so a flat check at the top that reads a few
picoseconds worse than the block alone still passes. If the block's registers see the clock later than the PHY's registers, the
PHY's minimum clock-to-output and wire delay must cover the difference. The Liberty views time
every port against the clock pin and include the insertion delay, but the chip's tree builder must
be given the figures above as the pin's insertion delay.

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
output. The sign-off run on the release layout met setup with +28.9 ps at SS in functional mode
and hold with +15.5 ps at FF, on an internal path (run signoff-03).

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

.. list-table:: Chains (release layout)
   :header-rows: 1
   :widths: 14 16 40 30

   * - Chain
     - Clock
     - Ports
     - Flops
   * - 0
     - ``core_clk``
     - ``scan_in[0]``, ``scan_out[0]``
     - 1,392
   * - 1 to 15
     - ``core_clk``
     - ``scan_in[15:1]``, ``scan_out[15:1]``
     - 1,393 each
   * - 16
     - ``ring_clk``
     - ``scan_in[16]``, ``scan_out[16]``
     - 163

That is 22,450 scan flops. The flops of the reset synchronizers are not on any chain. The ASAP7
scan flops have only an inverted output (QN), which drives the chain, so the data inverts at every
flop. A chain of odd length returns its input inverted at ``scan_out``, and a chain of even length
returns it unchanged. Clock gates take ``scan_en`` as their test enable, so gated flops shift.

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
clock edge. In shift mode the functional ports keep their functional budgets. In functional mode
``scan_en`` is held at 0, so ``scan_in`` carries no function there, but the timer still checks
hold at the first flop of each chain (16.4 ps or more at FF, run layout-09). The project's
scan shift check passes on the release layout, with 1,649 shift cycles through all 17 chains.

Ring node identifier
====================

``ring_node_id[4:0]`` holds this copy's address on the management ring. It is a static strap, so
each copy's five pins are tied to that copy's own node address. The node compares the destination
field of every header word with it, and it places it in the source field of every response. The
pins are in the ring domain on the north edge (x = 60.300 to 62.028 um, M5), and the constraints
give them an input budget of 1.1 ns of the 2.5 ns ring period with a minimum of 0 in both modes.
Tied pins meet this.

Power
=====

The block has one supply, VDD and VSS, at 0.7 V nominal. Its supply pins are the straps of its top
mesh. On M9 these are 1.6 um wide and run the height of the core (y = 2.151 to 311.319 um), one
VDD strap and one VSS strap in every 6.0 um, with 32 VDD and 33 VSS straps (release layout). The
chip's grid connects to these M9 straps from above. The routed DEF marks the M8 straps below them
as pins too, but the abstract gives only the M9 straps as pins and covers M8 with an obstruction,
because the chip cannot reach M8 under the M9 straps. Below the mesh, M6 and M7 carry VDD and VSS
in groups of three 0.032 um straps between two reserved tracks (release 1.1; one 0.16 um strap per
group in release 1.0), and M5 straps 0.216 um wide, 1.35 um apart, feed the cell rails and the
macros (specification, Power grid).

.. list-table:: Static IR drop, the block's own share (estimates)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Analysis
     - VDD
     - VSS
     - Limit
   * - release 1.1, sign-off, workload activity over the whole run, 179.6 mW (run signoff-05)
     - 7.29 mV (1.04 %)
     - 6.98 mV (1.00 %)
     - 3 % (21 mV)
   * - release 1.1, sign-off over the workload's full-rate window, 150 to 4,150 ns (run ir-02)
     - 7.33 mV (1.05 %)
     - 7.01 mV (1.00 %)
     - 3 % (21 mV)
   * - release 1.1, project's own review, the timer's default activity (run eco-01)
     - 25.9 mV (3.70 %)
     - 25.8 mV (3.69 %)
     - none, used to find hot spots
   * - release 1.0, sign-off, whole run (run signoff-03)
     - 7.14 mV (1.02 %)
     - 7.21 mV (1.03 %)
     - 3 % (21 mV)
   * - release 1.0, sign-off, window (run ir-01)
     - 7.17 mV (1.02 %)
     - 7.26 mV (1.04 %)
     - 3 % (21 mV)
   * - release 1.0, project's own review (run eco-01)
     - 26.2 mV (3.75 %)
     - 27.5 mV (3.92 %)
     - none

The sign-off analysis runs at the typical corner with 3 mW in each macro (42 mW for the 14) and the
cells' power from the workload run, and it feeds each rail at every one of the block's M9 straps.
The figure is only the block's own drop, and the drop in the chip's grid down to the M9 straps
comes on top of it. The worst drop lies at the data buffer's macros. The window row counts only
the workload's full-rate stream, a valid 512-bit beat in every cycle with random payload, and is
the block's busiest sustained case (specification, Power grid). The review rows are a probe with the
timer's default activity, which is much busier than the workload.

Reserved tracks
===============

Every fourth M6 and M7 track is reserved for the chip's routes across the block. The block has no
shape on these tracks. The tracks are counted from the block's first track on each layer, and their
positions are measured from the lower-left corner of the die.

.. list-table:: Reserved tracks (release layout)
   :header-rows: 1
   :widths: 12 16 44 14 14

   * - Layer
     - Direction
     - Position (um)
     - Pitch (um)
     - Count
   * - M6
     - horizontal
     - y = 0.016 + 0.256 *m*, up to 313.360
     - 0.256
     - 1,225
   * - M7
     - vertical
     - x = 0.016 + 0.256 *m*, up to 197.392
     - 0.256
     - 772

In the block's layout, each reserved track carries an obstruction as wide as a minimum-width wire
(0.032 um) across the whole die, and the rule check finds no block shape on a reserved track on the
release layout. The chip's wires on these tracks must have minimum width. The block has no metal
fill (run layout-04).

Every reserved track of release 1.1 can carry a minimum-width chip wire, 1,225 of 1,225 on M6 and
772 of 772 on M7. Every shape of the block on M6 and M7, the supply straps included, has the
minimum width of 0.032 um and keeps the minimum spacing of 0.032 um to a wire on the reserved track
beside it. The kit asks 0.072 um beside a shape wider than 0.033 um. In release 1.0 the supply
straps were 0.16 um wide, and the two reserved tracks beside each of its 121 M6 and 76 M7 straps
were closed to the chip, leaving 983 of 1,225 on M6 and 620 of 772 on M7. A copy of release 1.0
must not be given chip wires on those tracks.

The abstract ``rxc.lef`` covers M6 and M7 with stripes between the reserved tracks, each stopping
0.048 um from a reserved track's centre (half the wire width plus the minimum spacing), so every
reserved track is open from edge to edge. The stripes hold only minimum-width wires and straps, and
carry ``DESIGNRULEWIDTH 0.032``, so the chip's router applies the minimum spacing to them. (In
release 1.0's abstract the stripes that held a strap kept their real width, so the router kept off
the tracks beside them.) ``make handoff`` counts the reserved tracks in the abstract on which a
minimum-width wire keeps the technology LEF's spacing table, wide-metal rule included, to every
obstruction and pin (1,225 of 1,225 on M6 and 772 of 772 on M7, ``abstract_tracks.rpt``). It
checks that the tool's own abstract, which covers each layer whole, fails that count, and that
release 1.0's abstract fails it with 983 and 620. The other layers are single obstructions, apart from M9, which holds only
the supply pins. A trial route across the abstract in a small top level kept to a reserved M6 track
with no spacing fault when its routing guide was given by hand. The chip's global router, which
plans over gcells, saw little M6 capacity over the block and needs guides or layer adjustments
there. No chip-level route has been checked beyond that trial.

Hand-off views
==============

``make handoff`` builds the views from the layout of release 1.1 in ``build/eco/final.def``. The
layout must exist already, either from ``make layout`` and ``make eco`` or from ``make signoff``,
which runs synthesis, the layout, the ECO and the hand-off in turn. The target clears ``build/handoff`` and runs the router twice,
one run per corner. A timing model written with two corners loaded would take its delays from
both. Each run reads the corner's cell libraries, the macros' typical views, the routed DEF and
``rxc_views.sdc``, and extracts parasitics. The slow run also writes the abstract and the reserved
track count (section Reserved tracks). The target then copies the GDS and the constraints and runs
the rule check. The tools that run each step are listed in tools/README.rst.

``make view-check`` times twelve port arcs at each corner both on the routed block with its SPEF and
on the Liberty model in a wrapper, under the same budgets. On the release layout the two agree
within 0.3 ps on every arc (run views-01), and within 0.28 ps on the layout of release 1.1 (run
eco-01). Time the models with propagated clocks. A model carries
the block's insertion delay in its arcs, and with an ideal clock at the model's pin the timer takes
it back out, which moved the arcs by 35 to 206 ps in a trial (run views-01).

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
     - the constraints that the models were written with
   * - ``rxc_func.sdc``, ``rxc_shift.sdc``, ``rxc_common.tcl``, ``rxc_ports.tcl``
     - the block's constraints for the functional and shift modes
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
The block's constraints source their parts by the project's paths (``constraints/...``) and the
sign-off tools' SDC procedures, so they are read from the root of a checkout.

Estimates
---------

The kit's macros (``fakeram7_64x256`` and ``fakeregfile_128x64``) have a typical timing view only,
and the block's timer uses it at both corners with a 10 % derate in place of 5 %. Every figure that
involves macro timing or macro power is an estimate:

* setup and hold slack on paths into and out of the macros
* the macro clock pin offsets and the insertion delay, since the tree was built against the macros'
  pin loads
* the power of 179.6 mW (192.7 mW over the workload's full-rate window), with 3 mW assumed for
  each macro, and the static IR drop that depends on it
* the macro area, and so the utilization of the core

Open items
==========

* The mutant that clocks one header log staging slot on the falling edge survives, because no
  stimulus at the ports tells it apart (design review, section The surviving mutant).
* The bench does not order the header queue's read-out and full-drop events against parser and
  DLPE events of the same cycle (design review, row 18).
* The static IR figures are the block's own share with the supply at every M9 strap. The chip's
  grid adds to them.
* No placement of two or more copies, and no chip-level route over the block, has been built or
  checked.
