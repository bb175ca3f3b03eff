Slew at the SRAM inputs of release 2.1
======================================

We measured the slew at all 2,758 input pins of the 14 macros (clocks, addresses, data, masks and
enables) on release 2.1's routed layout as the clean build of commit 00d7dff rebuilt it (run
release-2.1, same netlist and DEF checksums as run layout-14). ``make macro-slew`` times the routed
database at SS and at FF, one corner a session, once on the flow's extraction (``6_final.spef``)
and once on the parasitics of that build's release sign-off run. Its summary judges nothing. The
macros' views are typical only, so all of these figures are estimates.

Every table of the macro views that an input slew indexes stops at 227 ps. The design review's
row 45 had taken the standard cells' 320 ps for the end of the macros' tables, so the slew read in
the third trial of release 2.1 (324.5 ps) was further past the macros' tables than it said.

.. list-table:: Macro inputs of release 2.1 (217 ps is the limit of release 2.2, 227 ps the tables' end)
   :header-rows: 1

   * - Corner, extraction
     - Worst (ps)
     - Pins over 217 ps
     - Pins over 227 ps (nets)
   * - SS, sign-off's
     - 304.4
     - 66
     - 47 (19)
   * - SS, the flow's
     - 302.3
     - 78
     - 54 (25)
   * - FF, sign-off's
     - 267.4
     - 17
     - 12 (5)
   * - FF, the flow's
     - 264.8
     - 17
     - 12 (7)

Worst pin of each macro at SS on sign-off's extraction::

    u_data_buffer.g_ram[0..7]     226.4 209.5 259.1 260.9 281.0 289.2 304.4 302.1 ps
                                  (raddr_in[0] on g_ram[0..4], waddr_in[5] on g_ram[5..7])
    u_header_queue.g_bank[0..3]   281.6 (wd_in[72]) 237.1 (wd_in[233]) 215.7 (addr_in[3]) 282.2 (addr_in[1]) ps
    u_header_log.g_half[0..1]     167.7 167.6 ps (addr_in[5])

The worst nets at SS on sign-off's extraction, with their drivers and routes (wire length by layer
from the routed DEF):

.. list-table::
   :header-rows: 1

   * - Slew (ps)
     - Driver
     - Wire (um) and loads
     - Route (um by layer)
   * - 304.4
     - ``rebuffer5277`` BUFx6f, the data buffer's ``waddr_in[5]``
     - 207.3, eight register files
     - M5 21, M6 68, M7 117
   * - 292.3
     - ``rebuffer10568`` BUFx5, ``raddr_in[0]``
     - 219.0, eight register files
     - M5 3, M6 68, M7 147
   * - 285.0
     - ``rebuffer10569`` BUFx5, ``raddr_in[1]``
     - 221.0, eight register files
     - M5 2, M6 69, M7 150
   * - 282.2
     - ``rebuffer10175`` BUFx3, header queue bank 3 ``addr_in[1]``
     - 176.1, one
     - M3 75, M4 12, M5 66, M6 8, M7 14
   * - 281.6
     - ``rebuffer5504`` BUFx3, bank 0 ``wd_in[72]``
     - 183.4, one
     - M3 47, M4 34, M5 66, M6 19, M7 13
   * - 267.7
     - ``_130978_`` AO32x2 of the write crossbar, bank 0 ``wd_in[185]``
     - 162.9, one
     - M3 57, M4 6, M5 21, M6 26, M7 50
   * - 267.7
     - ``_130613_`` AO32x2, bank 0 ``wd_in[215]``
     - 163.7, one
     - M3 83, M4 15, M5 28, M6 5, M7 27
   * - 263.2
     - ``rebuffer10179`` BUFx3, bank 3 ``addr_in[5]``
     - 188.1, one
     - M3 52, M4 5, M5 56, M6 27, M7 46

Two kinds of net are past the tables. The data buffer's address buses leave one buffer for the eight
register files, which stand back to back in two columns of four, 33.6 um apart, over 134 um of
height, so each net runs 117 to 150 um on M7 along the columns with a tap to each macro's pins. The
header queue's write data and address nets run from the write crossbar's gates, or from a small
buffer, to one bank's pins 160 to 190 um away, much of it on M3 and M5. No clock pin is among them:
the macro clock pins read at most 30.1 ps at SS on sign-off's extraction.

Sign-off's extraction reads a macro input up to 7.8 ps slower than the flow's at SS and 8.9 ps at
FF, and as much as 14.5 ps faster. That gap sets the 10 ps margin between the limit and the tables'
end (specification, Macro input slew).

Which check judges the limit
----------------------------

The sign-off command's electrical check judges slew against Liberty's and the SDC's limits, so
with the macro views of ``make macro-views`` it holds every macro input to 217 ps. To see that it
does, the electrical check alone ran once on this layout with release 2.2's configuration of the
block (a scratch configuration naming this layout's DEF, not committed). It failed::

    fail slew/func/SS: 65 pins over; worst u_data_buffer.g_ram[6].u_ram.u_macro/waddr_in[5] 0.3044 ns (at most 0.217)
    fail slew/func/TT: 24 pins over; worst u_data_buffer.g_ram[6].u_ram.u_macro/waddr_in[5] 0.2804 ns (at most 0.217)
    fail slew/func/FF: 17 pins over; worst u_data_buffer.g_ram[6].u_ram.u_macro/waddr_in[5] 0.2674 ns (at most 0.217)

and the same in shift mode. The sign-off command is therefore the check of the limit, and
``make macro-slew`` is a report that judges nothing. Its 66 pins over 217 ps at SS against the
command's 65 come from the parasitics of another sign-off run of the same layout.

Not measured: the slew at TT in ``make macro-slew``, and the macro inputs of any other layout than
this build's.
