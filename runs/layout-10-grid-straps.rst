Power grid: release 1.1's strap plan drawn by the flow
======================================================

Release 1.1 got its minimum-width M6 and M7 straps from a metal-only ECO (``eco/power_straps.tcl``,
run eco-01) on release 1.0's routed block. Release 2.0 builds a new layout, so the power grid scripts
now draw that plan from the start.

``flow/pdn.tcl`` has the grid builder draw the M1 and M2 rails, the M5 straps (0.216 um every
1.35 um, as before), the M8 and M9 mesh and the macro grid, and no longer the M6 and M7 straps or
their connections. The M5 width and pitch, the mesh settings, the group pitch (5.12 um) and the net
of the first group (VSS) are set once there, in ``::rxc_pdn``. ``flow/post_pdn.tcl`` then draws with
plain odb commands what the grid builder cannot: on each layer a group of three 0.032 um straps on
the three free tracks between two reserved tracks, VDD and VSS groups 2.56 um apart, and the ECO's
V5, V6 and V7 patterns at every crossing of straps of one net. It finds the core, the track grids,
the M5 and M8 straps and the vias by query. It keeps the ECO's edge rules: a cut only where both
landings of its via lie inside the straps that it joins, and no strap that is left with no cut. A
group's straps span the straps that it crosses, and the M5 and M8 straps run on to the far edges of
the outermost groups of their net. That is where release 1.0's grid builder ended them (it trims a
strap to its last via), and without it 26 M5 straps over the header log would stop at 261.1 um and
lose 1,898 V5 cuts. The old M5 to M6 via step for 0.12 um M5 straps is gone; the new V5 step covers
any M5 width. The reserved tracks, the check that no M6 or M7 shape comes near one, and
``check_power_grid`` are unchanged.

Runs
----

Release 1.1's synthesized netlist (``/var/cache/rxc-rel11/synth/rxc_synth.v``, md5 b7fe3a55) was
copied to ``/var/cache/rxc-pdn/netlist`` and run through the floorplan stage (outline, pins, macros,
taps, power grid) with the frozen outline and with a smaller one, four threads each::

    make BUILD=../../var/cache/rxc-pdn LAYOUT_NETLIST=/var/cache/rxc-pdn/netlist/rxc_synth.v \
        THREADS=4 NUM_CORES=4 layout-import floorplan
    make BUILD=../../var/cache/rxc-pdn-small LAYOUT_NETLIST=... THREADS=4 NUM_CORES=4 \
        RXC_CORE_WIDTH=185.328 RXC_CORE_HEIGHT=296.46 layout-import floorplan
    make BUILD=../../var/cache/rxc-pdn THREADS=4 GRID_REFERENCE=/var/cache/rxc-rel11/eco/final.def grid-compare

``BUILD`` is given relative to the checkout because ``tools/layout.mk`` puts ``$(CURDIR)`` in front
of it. The power grid step takes 11 s (5 s before). On both outlines the step's own check found no
M6 or M7 shape near a reserved track, and ``check_power_grid`` found every shape of VDD and VSS
connected. Between the grid builder and ``post_pdn.tcl`` each net lies in two parts, M5 and below
and M8 and above, and the grid builder warns about that (PSM-9098).

=============================================  =================  =================  =================
Figure                                         ECO of release     This flow,         This flow,
                                               1.1 (eco-01)       frozen outline     smaller outline
=============================================  =================  =================  =================
Core (um)                                      193.104 × 309.150  193.104 × 309.150  185.328 × 296.460
M6 straps, in groups (groups of three)         362, 121           362, 121 (120)     347, 116 (115)
M7 straps, in groups (groups of three)         227, 76            227, 76 (75)       218, 73 (72)
Straps left out, no cut                        2                  2                  2
V5 cuts at crossings                           137,917 at 17,303  137,917 at 17,303  127,108 at 15,950
V6 cuts at crossings                           22,717 at 4,598    22,717 at 4,598    20,837 at 4,234
V7 cuts at crossings                           132,504 at 3,914   132,504 at 3,914   122,326 at 3,614
Cuts left out by the landing rule, V5 / V6 /   507 / 273 / 572    507 / 273 / 572    492 / 333 / 550
V7
M5 and M8 straps lengthened to the groups      not applicable     156 and 52         151 and 50
Reserved tracks, M6 and M7                     1,225 and 772      1,225 and 772      1,175 and 741
Grid shapes near a reserved track              0                  0                  0
=============================================  =================  =================  =================

On both outlines every group has all three straps except the lowest VSS group on M6 and the
leftmost on M7, whose outer strap lies past the core's edge and gets no cut. Every cut left out lies
at the outermost groups of its net. On the smaller outline the highest VDD group on M6 also loses
the V6 cuts of its upper strap, whose M7 landings would stand out of the M7 straps' ends. A one-off
script read the smaller outline's DEF apart from the flow and found the same: each strap 0.032 um
wide on a free track, no strap without a cut, every V5, V6 and V7 landing inside a strap of its
net. There the last M5 strap's right edge, and so the VSS M6 straps, end at 187.518 um, 0.030 um
past the core and inside the die; the grid builder places that M5 strap as before.

Comparison with release 1.1
---------------------------

``scripts/compare_grid.py`` reads the SPECIALNETS of two DEFs, turns every wire into its rectangle
and every via into its cut and landings (from the DEF's VIAS or the technology LEF), and lists what
only one side has, a shape drawn twice counting twice, each marked inside the core or at its edge.
``make grid-compare`` has the router write the floorplan's DEF, runs the cases in
``tests/cases/grid_compare`` (6 of 6 as expected, five of them must fail or not read) and compares
the floorplan with release 1.1's ECO layout (``/var/cache/rxc-rel11/eco/final.def``)::

    kind      reference  candidate  only ref. only cand.  in core
    M5              286        286          0          0        0
    M6              362        362          0          0        0
    M7              227        227          0          0        0
    M8              103        103          0          0        0
    V5           137917     137917          0          0        0
    V6            22717      22717          0          0        0
    V7           132504     132504          0          0        0
    compare grid: pass, no difference

The same comparison over every layer and cut layer (M1 to M9, V1 to V8) also finds no difference.
With one VDD M6 strap of the floorplan's DEF moved up by one track, it fails::

    M6              362        362          1          1        2
      reference only: VDD M6 wire 3.027 173.632 194.943 173.664, in core
      candidate only: VDD M6 wire 3.027 173.696 194.943 173.728, in core
    compare grid: FAIL, 2 shapes differ, 2 of them inside the core

Placement on the frozen outline (``make place-stages placed-def``, 6 minutes) ran on the new grid, and
``make floorplan-check`` passes on its DEF. Its placement differs from release 1.0's from the
routability estimate on: top 1 % of the routing estimate at 1.228 of the target against 1.219,
and slack before the clock tree of -13.7 ps against -5.9 ps at the slow corner. The straps of the
two grids differ, so this is expected.

Not checked
-----------

No layout from the new grid was routed or signed off, so DRC, LVS, static IR and the reserved track
count of its abstract are not judged. The cuts on the smaller outline are judged by the landing rule
alone. The V5 pattern assumes the 0.216 um M5 straps: on narrower straps the landing rule drops the
outer cuts at ±0.076 um, and the pattern must then be drawn again. The grid-compare cases are not in
the landing checks. During these runs the working tree also had other developers' uncommitted
changes in ``flow/config.mk`` and ``flow/macros.tcl`` (``RXC_BUFFER_CENTRE = 0.5``, the macros'
places as before); the floorplan's database was the same before and after them.
