Floorplan of release 2.0: the gap between the buffer columns and the header queue
===================================================================================

The release 2.0 netlist (commit 38de6e6, 77,656 cells, 13,143 um² of cells after the scan swap) gives a
core of 185.328 × 296.730 um at 45 %, 7.8 um narrower and 12.4 um shorter than release 1.1's. The
first trial kept release 1.1's floorplan rules: buffer columns centred, the header queue 10 um from
the east edge. It placed with a slow setup WNS of −4.9 ps and routed without a marker, but global
routing ended with 4,244 tracks of overflow (M3 1,861, M6 1,589), against 720 on release 1.0, and the
placement estimate showed a hot band across the gap between the buffer columns and the queue.

.. image:: pictures/layout-11-congestion-centred.png
   :width: 45 %

.. image:: pictures/layout-11-congestion-west.png
   :width: 45 %

The pictures are the placement estimate (2 um squares over capacity, north up, macros green) for
the centred columns on the left and the columns at 45 % with a 7 um strip on the right. The nets of
the congested squares in the band were traced to their register and macro pins: 555 pins of the
header queue's banks (its write crossbar and reorder buffer), 211 of the data buffer (RAM pins and
``sw_data``) and about 150 of the parser's slot, build and descriptor registers. Both macro columns
turn their pins into this gap, the east buffer column to the east and the queue to the west, and on
the smaller outline the gap had shrunk from 45 to 41 um.

We therefore moved the buffer columns west and the queue east, each as a floorplan setting
(``RXC_BUFFER_CENTRE``, the columns' place as a share of the core width, and ``RXC_EAST_STRIP``),
and judged each variant at placement on the same netlist, 4 threads.

.. list-table:: Placement estimate of the same netlist (release 1.1's grid)
   :header-rows: 1

   * - Buffer columns at
     - East strip (um)
     - Gap (um)
     - Over capacity (tracks)
     - Slow setup WNS (ps)
   * - 50 % (release 1.1's rule)
     - 10
     - 41
     - 3,749
     - −4.9
   * - 45 %
     - 10
     - 50
     - 3,034
     - −5.1
   * - 50 %
     - 6
     - 45
     - 3,216
     - +6.4
   * - 42 %
     - 7
     - 59
     - 925
     - −36.7
   * - 45 %
     - 7
     - 53
     - 662
     - +11.3

At 42 % the parser's descriptor build lost 37 ps on its round trip through the credit check
(``u_back.q_word`` from ``b_entry`` and ``credit_overflow``), because the parser was squeezed
against the west column. The columns at 45 % and a 7 um strip keep the timing and cut the estimate
by a factor of 5.7, so release 2.0 uses them. The strip still holds the east output flops, and the
columns keep 23 um to the west third's boundary.

Not checked here: the variants other than the chosen one were not taken past placement (two were
started through the clock tree and stopped), and the estimate ran on release 1.1's grid, before
the M5 straps were resized (run layout-12).
