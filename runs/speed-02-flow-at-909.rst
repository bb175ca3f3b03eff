Release 2.2's RTL built at 909 ps by the unchanged flow
=======================================================

Run speed-01 timed a layout that was synthesized, placed and repaired for 1.0 ns. To learn how much
of its miss the flow's own synthesis and repair close at the grade's period, this trial built
release 2.2's RTL once more with the flow of commit 5563022, changed only in the core clock's period
(909 ps in synthesis and in every layout stage, the functional constraints of the grade), on a
scratch copy that was never committed: release 2.2's RTL patch applied to ``rtl/`` and the grade's
functional constraints in place of the 1.0 GHz ones. The flow ran at its 8 threads, seed 1, from
synthesis to GDS. Nothing else changed: outline, floorplan, grid, pins, padding, tree settings and
hold margins are release 2.1's. The macro views in the flow are the kit's, without the input limit.

What ran: ``make synth place cts global-route detail-route finish layout-gds final-files`` (about six
minutes in all), ``scripts/path_classes.tcl`` with ``scripts/path_classes.py`` on the placed
database (placement estimate) and on the routed one (the flow's extraction), ``make macro-slew`` on
the flow's extraction, and ``signoff run`` of the grade's configuration, pointed at this layout,
with ``--only slack,electrical`` (four jobs, 9.3 minutes).

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - synthesis (ideal clocks, wires by fan-out)
     - −125.3 (``u_credit.request_class`` to ``available_data[8]``); 78,371 cells, 17,970 registers
     -
   * - placed, before timing repair
     - −78.7, 443 endpoints, TNS −11.84 ns
     - −14.5
   * - after the tree and its repair
     - +1.3
     - +0.2
   * - global routes
     - +7.4
     - +0.3
   * - routed, flow's extraction
     - +6.8
     - +6.1
   * - routed, sign-off's extraction
     - +11.3 (``PASS slack 42 of 42 items``)
     - +4.2

The sign-off command's electrical check fails only on SRAM input slew: 43 pins over 217 ps at SS,
13 at TT and 8 at FF, up to 296.8 ps at ``u_data_buffer.g_ram[7]``'s ``raddr_in[1]``. On the flow's
extraction 110 macro input pins on 83 nets are over 200 ps at SS: the data buffer's read address
buses (up to 294.3 ps, one BUFx5 driving 217 um to eight register files) and header queue bank 0's
write data (up to 294.6 ps, AO32x2 gates 135 to 150 um from the bank). The routed block has 92,797
cells without fillers and taps, 11,520 of them SLVT (12.4 %), 0 router markers, and placed at 47.8
% of the core.

Failing endpoints at placement (placement estimate, before repair)::

    WNS -78.7 ps, TNS -11838.7 ps, 443 endpoints under the margin
    endpoints  worst_ps  tns_ps   points_median  from                                 to
    222        -78.7     -7796.7  38             u_tlp_parser.u_front.slot_header     u_tlp_parser.u_back.park_entry
    179        -61.2     -3716.9  70             u_credit.available_data              u_tlp_parser.u_back.q_word
    1          -26.4     -26.4    70             u_credit.available_data              u_tlp_parser.u_back.dlpe_pending
    20         -22.2     -146.4   44             u_tlp_parser.u_chain.s8              u_ecrc.t1
    7          -21.7     -78.4    42             u_flit_check.vd_accept               u_tlp_parser.u_chain.carry
    12         -12.2     -66.7    76             u_credit.available_data              u_credit.available_data
    2          -4.4      -8.3     72             u_credit.available_data              u_credit.available_hdr

Endpoints under 40 ps on the routed block (the flow's extraction)::

    WNS 10.6 ps, TNS 0.0 ps, 227 endpoints under the margin
    endpoints  worst_ps  tns_ps  points_median  from                                 to
    10         10.6      0.0     10             dl_tx_next_seq                       u_acknak.tx_next_seq_q
    50         11.3      0.0     72             u_credit.request_class               u_credit.available_data
    23         14.0      0.0     72             u_credit.request_class               u_credit.available_hdr
    10         16.1      0.0     10             dl_tx_ackd_seq                       u_acknak.tx_ackd_seq_q
    32         16.2      0.0     43             u_tlp_parser.u_chain.s8              u_ecrc.t1
    31         20.9      0.0     44             u_tlp_parser.u_chain.s5              u_tlp_parser.u_chain.s6
    32         21.0      0.0     42             u_tlp_parser.u_chain.s7              u_tlp_parser.u_chain.s8
    32         23.5      0.0     40             u_tlp_parser.u_chain.s6              u_tlp_parser.u_chain.s7
    5          30.7      0.0     64             u_credit.request_class               u_tlp_parser.u_back.q_word
    1          32.2      0.0     8              dl_link_up                           u_capture.link_up_q
    1          34.0      0.0     50             u_tlp_parser.u_stream.ec_digest      u_ecrc.ecrc_bad

(Points count the path's pins, about two a gate.)

What it decided
---------------

The flow's synthesis and repair at 909 ps close what run speed-01 found in the ECRC compare of the
open TLP (−71.8 to +34.0 ps), the parser's adders, the descriptor path into header queue bank 0 and
the header log's staging gate enables, none of which is under 40 ps on the routed trial, and the
south inputs come to +10.6 ps. Release 3.0's plan (specification, Release 3.0: the 1.1 GHz grade)
therefore changes the RTL only for the two deep classes that stay thin, the credit decisions and
the start finder's ECRC terms, and leaves the rest to the flow with these figures. The macro inputs
show that the flow must read the SRAM input limit itself.

Not checked on this trial: power, drop, the other sign-off checks, and other seeds.
