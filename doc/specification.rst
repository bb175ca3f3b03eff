=====================================
rxc flit-mode receive checker
=====================================

rxc checks everything that arrives on one x8 PCI Express 6 port of the switch while the link
runs in flit mode. The switch has 18 copies of the block, one per x8 port, each a flat hard block
with the top module ``rxc_top``. A 512-bit beat arrives from the PHY on every cycle of the
1.0 GHz core clock, and four beats make a 256-byte flit. The PHY cannot be held, so the block
takes a beat in any cycle that brings one and has no way to push back.

The block holds each flit in a data buffer until its CRC verdict, forwards good flits and one
256-bit descriptor per TLP to the switch core, tells the transmit side which flits to Ack or Nak
and which credits to return, and records errors in AER registers that the management ring reads
and writes. Ports, registers and the descriptor are listed in the interface document
(rxc interface), and this document refers to it for them.

Data flow
=========

Beats enter on the west edge and go straight into the capture flops. Capture keeps three
registered copies of each beat, one for the flit CRC and flit check, one for the TLP parser and
one for the data buffer write port, because a single copy of 512 bits could not drive all three
fan-outs in one cycle.

The flit check forms one verdict per flit three cycles after the flit's last beat. The Ack/Nak
unit turns the verdict into an Ack or Nak on the south edge. In the meantime the data buffer has
written the flit into a free slot, and the parser's start finder has located its TLP starts and
formed the beat's ECRC terms. The rest of the parser takes only the beats of accepted flits. It splits them into TLPs, and each TLP
that passes its checks gets a descriptor in the header queue. Flits that hold payload leave the
data buffer east on ``sw_data`` in order, and descriptors leave on ``sw_hdr`` in TLP order.

The credit check consumes credits per TLP and turns the switch core's releases on
``sw_fc_release_*`` into credit updates on ``dl_fc_*``. Errors from every unit reach the
classifier, which keeps the AER registers and the header log and sends error messages on
``sw_msg_*``. The ring node on the north edge reads and writes the registers through a crossing
into the core clock domain.

Units and pipeline
==================

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Unit
     - Module (instance)
     - Job
   * - Capture
     - ``rxc_capture`` (``u_capture``)
     - registers the west pins, counts the beat index, flags framing errors, keeps one copy of
       each beat per consumer, tracks ``dl_link_up`` and makes ``link_start``
   * - Flit CRC
     - ``rxc_flit_crc`` (``u_flit_crc``)
     - 64-bit CRC over the 242 covered bytes, pipelined across the four beats
   * - Flit check
     - ``rxc_flit_check`` (``u_flit_check``)
     - decodes the DLP, checks reserved encodings, the flit sequence number and the received
       Ack/Nak sequence number against the transmit window, and forms the verdict
   * - Ack/Nak
     - ``rxc_acknak`` (``u_acknak``)
     - keeps the expected sequence number and the Nak-pending flag, drives ``dl_acknak_*`` and
       ``dl_ackd_*``
   * - TLP parser
     - ``rxc_tlp_parser`` (``u_tlp_parser``)
     - finds TLP starts and forms each beat's ECRC terms, extracts up to four headers per cycle
       with 16:1 DW muxes, checks format, length and type, builds descriptors
   * - ECRC
     - ``rxc_ecrc`` (``u_ecrc``)
     - finishes each accepted beat's ECRC terms, carries the open TLP's register across beats
       and flits, and sends one result per checked TLP to the header queue
   * - Credit check
     - ``rxc_credit`` (``u_credit``)
     - header and data credits of three classes on two VCs, Receiver Overflow, credit updates
   * - Data buffer
     - ``rxc_data_buffer`` (``u_data_buffer``)
     - 32 flit slots in eight two-port RAMs, written at capture, kept or freed at the verdict,
       read out east
   * - Header queue
     - ``rxc_header_queue`` (``u_header_queue``)
     - 256 descriptors in four single-port banks, with a reorder buffer on the read side
   * - Classifier
     - ``rxc_classifier`` (``u_classifier``)
     - AER status, mask and severity, advisory non-fatal handling, error messages
   * - Header log
     - ``rxc_header_log`` (``u_header_log``)
     - 64 entries of 512 bits behind a four-entry staging queue
   * - Registers
     - ``rxc_registers`` (``u_registers``)
     - register decode in the core domain and the core half of the ring crossing
   * - Ring node
     - ``rxc_ring_node`` (``u_ring_node``)
     - the management ring node in the ring domain

Every macro and special cell sits behind a wrapper: ``rxc_ram_2p_128x64``, ``rxc_ram_1p_64x256``,
``rxc_clock_gate``, ``rxc_sync`` and ``rxc_reset_sync``. The reset synchronizers are
``u_core_rst_sync``, ``u_ring_rst_sync``, ``u_ring_rst_sync_core`` and ``u_core_rst_sync_ring``.

Ack/Nak latency
---------------

The Ack/Nak budget sets the depth of the flit check. We count core clock edges from the edge that
samples a flit's last beat at the west pins to the edge at which the transmit side samples the
Ack or Nak on the south pins. The limit is 7 edges.

=====  ==============================================================================
Edge   Event
=====  ==============================================================================
0      capture flops sample beat 3 of the flit
1, 2   the last beat's CRC term is reduced in two XOR stages, sequence compares run
3      verdict register loaded (``vd_valid`` in the following cycle)
4      ``dl_acknak_*`` and ``dl_ackd_*`` flops loaded
5      the transmit side samples ``dl_acknak_*``
=====  ==============================================================================

That gives 5 of the 7 edges and leaves two for pipelining that placement may call for. The
Ack/Nak unit updates the expected sequence number and the Nak-pending flag at edge 4, and the
flit check's sequence compare takes the expected number at edge 2 of its own flit. At line rate
that is edge 6 of the flit before, so the compare reads the updated number without a bypass. The
replay pipeline model shows that a verdict at edge 4 still needs no bypass and only one
checkpoint, and that a verdict at edge 5 needs both a bypass and a later parser (section Replay
protocol model).

Flit format and verdict
=======================

Flit layout
-----------

A flit is 256 bytes sent as four beats of 64 bytes. Beat *b* holds flit bytes 64 *b* to
64 *b* + 63. The byte and DW order on ``phy_rx_data`` is given in the interface document.

=========  =================  ====================================================
Bytes      Field              Beats
=========  =================  ====================================================
0..235     TLP bytes (59 DW)  beats 0 to 2 hold TLP DW 0..47, beat 3 DW 0..10 holds
                              TLP DW 48..58
236..241   DLP                beat 3
242..249   CRC                beat 3
250..255   FEC check bytes    beat 3, ignored (the PHY has corrected or flagged
                              the flit)
=========  =================  ====================================================

Half flit 0 is TLP bytes 0 to 127 (beats 0 and 1). Half flit 1 is TLP bytes 128 to 235 (beat 2
and DW 0 to 10 of beat 3).

DLP fields
----------

Bytes 240 and 241 of the DLP are ignored.

====  ======  ===============================================================
Byte  Bits    Field
====  ======  ===============================================================
236   [7:6]   Flit Usage: 00 IDLE, 01 NOP, 10 payload, 11 reserved
236   [5]     Flit Marker
236   [4:2]   Flit Status, read only with Flit Marker = 1 (000 to 010 defined
              and ignored, 011 to 111 reserved)
236   [1:0]   Flit Sequence Number [9:8]
237   [7:0]   Flit Sequence Number [7:0]
238   [7:6]   Ack/Nak type: 00 none, 01 Ack, 10 Nak, 11 reserved
238   [5:2]   reserved, ignored
238   [1:0]   Ack/Nak sequence number [9:8]
239   [7:0]   Ack/Nak sequence number [7:0]
====  ======  ===============================================================

CRC and framing
---------------

The flit CRC is CRC-64 with generator 0x42F0E1EBA9EA3693, an initial register of all ones, no
final XOR and no reflection. It runs over flit bytes 0 to 241 in order, each byte most
significant bit first. The stored value has byte 242 = CRC[63:56] through byte 249 = CRC[7:0],
and the flit passes when the computed value equals it.

Capture counts valid beats modulo 4, and ``phy_rx_sof`` must be 1 on beat index 0 and only
there. A flit with any beat whose sof disagrees with its index has a framing error. Valid may
drop between beats, which only makes the flit slower, and the beat index does not restart on a
gap. ``phy_rx_fec_uncorr`` is sampled with beat 3.

Sequence numbers
----------------

Sequence numbers are 10 bits with valid values 1 to 1023. The successor of 1023 is 1, and 0 is
invalid. Distances are taken modulo 1023:

* dist(*a*, *b*) = ((*a* − 1) − (*b* − 1)) mod 1023
* prev(*e*) is the predecessor of *e*, with prev(1) = 1023

The RTL applies both formulas to any 10-bit value, as dist(*a*, *b*) = (*a* − *b*) mod 1023 on
the raw values and prev(0) = 1023. A 0 on ``dl_tx_*`` or in a received Ack/Nak field is therefore
not treated as a special case.

Flit verdict
------------

Each flit gets one verdict, in order. *E* is the expected sequence number, *NP* the Nak-pending
flag, *S* the flit's sequence number and *U* its Flit Usage. The rules are evaluated in this
order and the first that applies decides.

.. list-table::
   :header-rows: 1
   :widths: 6 54 20 20

   * - Rule
     - Condition
     - Verdict
     - Error
   * - 1
     - framing error, CRC mismatch or FEC uncorrectable
     - bad
     - Receiver Error
   * - 2
     - *U* = 11, or Flit Marker = 1 with a reserved Flit Status, or Ack/Nak type = 11
     - bad
     - DLPE
   * - 3
     - Ack or Nak with a sequence number *N* outside the transmit window
     - bad
     - DLPE
   * - 4
     - *U* = IDLE or NOP
     - idle
     - none
   * - 5
     - *U* = payload and *S* = 0
     - bad
     - DLPE
   * - 6
     - *U* = payload and *S* = *E* (bad only when the flit found no free data buffer slot)
     - accept, or bad
     - Corrected Internal Error when bad
   * - 7
     - *U* = payload and dist(*S*, *E*) ≥ 512 (behind, a duplicate)
     - duplicate
     - none
   * - 8
     - *U* = payload and 1 ≤ dist(*S*, *E*) ≤ 511 (ahead, a sequence gap)
     - bad
     - none

The transmit window of rule 3 uses ``dl_tx_next_seq`` and ``dl_tx_ackd_seq`` as sampled at
edge 0, the edge that samples the flit's beat 3. *N* is valid when dist(*N*, ackd) ≤
dist(prev(next), ackd).

The verdicts act as follows.

* Accept: *E* := succ(*E*), *NP* := 0, Ack(*S*) is scheduled, and the flit's content is
  processed.
* Duplicate: the flit is discarded and Ack(prev(*E*)) is scheduled.
* Idle: nothing is scheduled and the flit carries no content.
* Bad: with *NP* = 0, Nak(prev(*E*)) is scheduled and *NP* := 1. With *NP* = 1 nothing is
  scheduled.

While *NP* = 1 the replayed flit with *S* = *E* is still accepted by rule 6, duplicates are still
Acked by rule 7, and flits ahead are dropped silently by rule 8.

The link partner's Ack or Nak (type 01 or 10) is forwarded on ``dl_ackd_*`` for flits that
are accepted, duplicate, idle, or bad by rule 8 only, because their CRC and fields are sound.
Flits bad by rules 1, 2, 3, 5 or 6 forward nothing.

Internally the verdict is a registered record with a one-cycle ``vd_valid`` in the cycle after
edge 3. It holds ``vd_accept``, ``vd_slot[4:0]`` and the error events ``vd_rx_err``, ``vd_dlpe``
and ``vd_cie`` for the classifier.

Example: a replay across the wrap
---------------------------------

Say the block has accepted flits 1021, 1022, 1023 and 1, so *E* = 2, and the partner's replay
timer fires and it sends 1022 again. dist(1022, 2) = (1021 − 1) mod 1023 = 1020, which is at
least 512, so flit 1022 is a duplicate. It is discarded and Ack(1) goes out, which is what the
partner needs to purge its replay buffer. Flits 1023 and 1 follow the same way (distances 1021
and 1022). A flit 3 in the same situation has dist(3, 2) = 1 and is ahead, so it is Naked with
Nak(1). A flit 513 has distance 511 and is still ahead, and flit 514, at 512, counts as behind.

For rule 3, take ``dl_tx_ackd_seq`` = 1020 and ``dl_tx_next_seq`` = 5. The window spans
dist(4, 1020) = (3 − 1019) mod 1023 = 7, so an Ack of 1020, 1021, 1022, 1023, 1, 2, 3 or 4 is
valid and an Ack of 5 (distance 8) makes the flit bad with a DLPE.

Speculative processing and checkpoints
======================================

The verdict comes three cycles after a flit's last beat, but the beats do not wait. Two units
work on a flit before its verdict. The data buffer writes every flit into a slot as it arrives,
and the parser's start finder locates the TLP starts of each beat as it comes. Everything behind
the start finder waits for the verdict. Each beat passes the parser's verdict gate only once its
flit's verdict is known, and only beats of accepted flits pass. Header extraction, the TLP
checks, the credit check, the header queue and the ECRC therefore see accepted content only, and
none of them has anything to undo.

.. list-table::
   :header-rows: 1
   :widths: 22 42 36

   * - Unit
     - State ahead of the verdict
     - At a discard
   * - Parser start finder
     - offset of the next TLP start, carried from beat to beat, and the ECRC terms of each beat,
       which depend on that beat alone
     - restored from the checkpoint, the offset taken at the flit's beat 0. The terms of a
       discarded beat are never used
   * - Data buffer
     - one slot per flit, no state across flits
     - slot freed at the verdict
   * - Parser behind the gate, ECRC, credit check, header queue
     - none, accepted beats only
     - nothing to restore
   * - Flit CRC, Ack/Nak
     - none (the CRC restarts at beat 0, *E* and *NP* change only at a verdict)
     - nothing to restore

One pending flit and one checkpoint suffice because a flit lasts four beats and its verdict is
known three cycles after its last beat. The next flit's last beat arrives four cycles after the
previous one at the earliest, so the verdict of flit *k* is always known before flit *k* + 1 is
complete.

The start finder reads its carry for a flit's beat 0 four edges after that beat is captured, with
the previous flit's verdict taken straight from ``vd_valid`` in the cycle it arrives. A flit after
a discarded one then starts from the checkpoint. A common case is a corrupted IDLE flit followed
directly by the payload flit with *S* = *E*. The IDLE flit is bad and the payload flit is
accepted, and it is parsed from the checkpoint, not from the garbage offset that the corrupted
flit left (design review, finding 14). The replay pipeline model shows that four edges are enough
with a verdict at edge 3 or 4 (section Replay protocol model).

Errors that the parser and the credit check find are reported only for accepted flits, because
idle, duplicate and bad flits never pass the gate. A TLP's descriptor, credit request and error
event wait until the beat that holds its last DW has passed the gate, and the descriptor is
written 3 to 5 cycles after that. A TLP that a link event cuts therefore sends nothing east and
takes no credits. A flit that holds no payload byte is not stored, since its headers travel as
descriptors. A digest DW is not payload, so a flit whose only content besides headers is the
digest DW of a TLP from the flit before is not stored either. The payload of a TLP dropped as
Malformed, FCPE or Receiver Overflow counts as payload: a flit that holds it is stored, forwarded
and counted on ``sw_data``, though no descriptor names it.

TLP format and parsing
======================

TLPs are packed back to back in the TLP bytes of accepted payload flits. A TLP that does not fit
continues in the next accepted payload flit. IDLE, NOP, duplicate and bad flits contribute
nothing to the TLP stream.

Header fields
-------------

The first header DW (DW0, as a 32-bit value) holds:

========  =======================================================================
Bits      Field
========  =======================================================================
[31:24]   Type
[23:21]   TC
[20:16]   OHC: bit 0 OHC-A, bit 1 OHC-B, bit 2 OHC-C (one DW each), bits 4:3
          reserved
[15:13]   TS: 000 no trailer, 001 one-DW ECRC digest, others not supported
[12:10]   Attr
[9:0]     Length in DW (0 means 1024)
========  =======================================================================

DW1 bit 15 is EP (poison), read only for TLPs with data.

Type 0x00 is a NOP TLP of one DW, which is skipped and not counted anywhere. For every other type
the base header is 4 DW when Type[5] is set and 3 DW otherwise, and the TLP has data when Type[6]
is set. The sizes in DW are:

* header = base + OHC[0] + OHC[1] + OHC[2] (3 to 7 DW)
* TLP = header + payload (Length, with 0 meaning 1024, for TLPs with data) + 1 when TS = 001

.. list-table:: Supported types
   :header-rows: 1
   :widths: 16 34 12 38

   * - Type
     - TLP
     - Class
     - Routed
   * - 0x03
     - MRd, 32-bit address
     - NP
     - yes
   * - 0x20
     - MRd, 64-bit address
     - NP
     - yes
   * - 0x04
     - CfgRd0
     - NP
     - no, terminated at this port
   * - 0x05
     - CfgRd1
     - NP
     - yes
   * - 0x44
     - CfgWr0
     - NP
     - no
   * - 0x45
     - CfgWr1
     - NP
     - yes
   * - 0x40
     - MWr, 32-bit address
     - P
     - yes
   * - 0x60
     - MWr, 64-bit address
     - P
     - yes
   * - 0x0A
     - Cpl
     - CPL
     - yes
   * - 0x4A
     - CplD
     - CPL
     - yes
   * - 0x30..0x37
     - Msg, routing in Type[2:0]
     - P
     - yes, except 0x34 (local)
   * - 0x70..0x77
     - MsgD
     - P
     - yes, except 0x74 (local)

TLP checks
----------

A TLP is malformed (uncorrectable bit 18) when any of these holds:

* M1: Type is not in the table and is not 0x00.
* M2: OHC[4:3] is not 0.
* M3: TS is neither 000 nor 001.
* M4: the TLP has data and its payload (4 bytes per DW) exceeds Max Payload Size.
* M5: a CfgRd0, CfgRd1, CfgWr0 or CfgWr1 has Length other than 1.

A malformed TLP still advances the parser by its computed size.

The VC is bit [TC] of the TC/VC map (all TCs on VC0 after reset). A TLP on VC1 while VC1 is not
enabled is a Flow Control Protocol Error (FCPE, bit 13). A TLP with data and EP = 1 is poisoned.
A TLP with TS = 001 carries a digest. Its ECRC is CRC-32 with generator 0x04C11DB7 and an initial
register of all ones, over every header, OHC and data DW in order, each DW bit 31 first. The
digest DW, the last of the TLP, holds the bitwise NOT of the final register. ECRC is checked only
with ECRC Check Enable set and only on TLPs that are not malformed. A TLP takes the enable as it
stood in the cycle in which its start was served, so a change applies to the TLPs whose starts are
served after it, and a TLP open across the change keeps the value it started with. The decode
comes two cycles after the serve and reads the enable through two flops (release 2.2).

The ECRC register is formed for every TLP, checked or not, and restarts at every TLP start
(section ECRC terms). Only the TLPs that the parser marks as checked get a result, so a TLP that
is refused for Receiver Overflow at its end, which needs a partner that breaks its credits,
simply gets none, and the TLP after it starts from its own register.

A TLP reports at most one error, in this precedence:

Malformed > FCPE > Receiver Overflow > ECRC error > Poisoned

Malformed, FCPE and Receiver Overflow drop the TLP (no descriptor), and the parser reports them.
Only Malformed carries its header to the log. Otherwise the TLP gets a descriptor. ECRC errors
and poisoning are reported when the descriptor is read from the header queue toward the east
port, with the header and the routed flag.

Packing rule
------------

In each half flit of an accepted flit, the non-NOP TLPs that start in it, plus one if a non-NOP
TLP continues into it from before, must be 8 or fewer. A flit that breaks the rule raises a DLPE
from the parser, after the flit has already been Acked (DLPE is fatal by default). The parser
reports one DLPE for each half flit that breaks the rule.

Parser operation
----------------

The parser works in three steps. The start finder decodes every DW of a beat as if a TLP started
there and carries the offset of the next start from beat to beat in a one-cycle recurrence, ahead
of the verdict. The beats then wait at the verdict gate described above. Behind the gate the
parser works on a window of two accepted beats, the previous one and the current one, with
``HDR_SLOTS`` = 4 header slots per cycle. Each slot is a 16:1 DW mux that extracts one header of
up to 7 DW. TLP starts are served in stream order and must be served before their beat leaves the
window, which happens when the next accepted beat arrives. Starts that find no slot wait for the
next cycle and are served first then.

The TLP checks need only DW0, so every TLP is decoded in order when its start is served. Its
credit request, descriptor and error event wait until the beat with its last DW has passed the
gate. Only the TLP left open at the end of a beat can wait longer than its own slot, so it sits
in a one-entry park, and the missing DWs of its header are merged on the way out when its end
beat arrives. The parser keeps the open TLP (its remaining DW count and any partial header)
across beats and across flits, and ``link_start`` clears it, so a cut TLP gets no descriptor, no
credits, no error and no digest mark.

The three stages at the gate hold a waiting beat by stopping their clock, with a clock gate each,
instead of a multiplexer in front of every flop. Their valid flops stay on the free clock, so that
reset and ``link_start`` clear them. The older beat of the window loads only with a newly accepted
beat, through a clock gate of its own.

ECRC terms
----------

The ECRC needs every DW of a checked TLP, and until release 2.0 the parser kept each accepted beat
for four more cycles, and the ECRC copied it along an eight-stage chain, only to feed it. Now the
start finder forms a beat's ECRC terms from its own stage registers, three DWs a stage behind the
walk, and the beat is never stored for the ECRC.

* The CRC-32 register runs from zero at DW 0 and restarts at all ones ahead of every non-NOP
  start, whether the TLP will be checked or not. A TLP that starts in the beat therefore has its
  own register at its digest.
* For every DW the compare against the register ahead of it is reduced to one bit, which says
  that the DW is not the digest of what came before it.
* For the TLP open at the beat start, whose last DW is DW *skip* − 1, the whole 32-bit compare is
  kept, because that TLP's register began in an earlier beat.
* Beat 3 ends after DW 10, so the register stops there.

Stages 5 to 8 of the start finder cover DWs 0 to 11, three each, as the walk's starts for those
DWs become known. The terms of DWs 9 to 11, formed from stage 8, are registered in the ECRC unit
when the beat is released. DWs 12 and 13 are taken there from the window register that holds the
beat in the cycle after its release, and DWs 14 and 15 from the older window register one cycle
later. All of this depends on the beat alone, so it can run ahead of the verdict. The terms
of a discarded beat are never released and need no checkpoint.

Behind the gate the ECRC unit keeps one register across accepted beats, that of the TLP open at
the end of the last one. A beat with a start leaves the register of its last start. A beat without
one belongs to the TLP open before it, so the carried register moves over the beat's 16 (or 11)
DWs and the beat's own register is added. At the open TLP's last DW, the carried register, moved
over the DWs ahead of it by four conditional steps (1, 2, 4 and 8 DWs), is added to the kept
compare, since the CRC is linear.

The parser marks, for each accepted beat, which digests belong to checked TLPs and with which
header queue index, in TLP order with the open TLP first. A TLP is checked when ECRC Check Enable
is set, it has a digest, and the header queue takes its descriptor. The queue takes the first
lanes of a cycle up to its free entries, and the parser marks no TLP whose descriptor it drops,
so no result can land on an entry that another descriptor holds. The marks come six cycles after the beat's
release, and the results go to the header queue one cycle later. The other compares are dropped,
so a TLP refused for Receiver Overflow at its end leaves nothing behind.

Latency
-------

Cycles count from *R*, the cycle in which a beat passes the verdict gate, which is 9 cycles after
the beat is at the west pins, or 5 after its flit's beat 3 if that is later.

================================================  ==============  ==============
Event for a TLP that ends in the beat             Release 1.1     Release 2.0
================================================  ==============  ==============
Credit request to the credit check                *R* + 2         *R* + 2
Descriptor written, parser error reported         *R* + 4         *R* + 4
ECRC result at the header queue                   *R* + 17        *R* + 7
================================================  ==============  ==============

The table holds for a TLP whose start is served in its own beat's cycle. A start served one cycle
later, from the backlog, has its credit request, descriptor and error one cycle later too, 3 to 5
cycles after its end beat passes the gate. For the last beat of a flit at line rate that is 13
cycles from the west pins to the descriptors and parser errors, as before, and the credit
decisions are unchanged too. The ECRC results arrive 10 cycles sooner, and a checked descriptor,
with every descriptor queued behind it, can leave for the east port up to that much earlier, so
the read-out error events (ECRC Error and Poisoned) can come sooner as well. A result never comes
before its descriptor is written, at least two cycles after it for a start served late, and the
header queue takes a result in the cycle of the write, since it ignores a result for an index that
it does not hold yet.

Beat storage
------------

=================================  ====================  ==============  ==============
Registers                          Read by               Release 1.1     Release 2.0
=================================  ====================  ==============  ==============
Capture copies                     CRC, parser, buffer   3 × 512         3 × 512
Start finder stages 1 to 8         walk, gate, window    8 × 512         8 × 512
Window (newest and older beat)     header slots, ECRC    2 × 512         2 × 512
Stream delay to the ECRC marks     ECRC                  4 × 512         none
ECRC chain, DWs not yet taken      ECRC                  1,792           none
=================================  ====================  ==============  ==============

The cases that the parser must handle are unchanged by the ECRC terms.

* A bad flit and its replay. The start finder forms terms for every beat, but only accepted beats
  pass the gate, so the carried register sees the stream as if the bad flit had never come, and
  the replayed flit continues the open TLP's register.
* A header that runs into the next flit. The header waits in the park as before, and the TLP's
  register is carried across the flit boundary like any other beat end. Its digest is marked
  with the index that its descriptor gets when its end beat arrives.
* ``link_start``. The start finder's carry is cleared, so the first beat of the new link has no
  open TLP and uses no carried register, which therefore needs no reset. Nothing of the old link
  is in flight by then (section Link state).
* The header queue full. The queue drops the descriptor (Receiver Overflow), and the parser marks
  no digest for it. Release 1.1 still sent that TLP's result, under the index of an entry that the
  full queue held, which could flag a good descriptor with an ECRC error and stop the queue's read
  side (design review, release 2.0).
* East stalls. The parser never stalls, so nothing changes, except that a checked descriptor
  waits less for its result.
* The core reset clears the valid flags of the ECRC unit's stages and outputs. The ring reset
  does not reach the parser or the ECRC.

Example: a flit with three TLPs
-------------------------------

Take a flit that the block accepts with *E* = 40, with the parser at a TLP boundary. It holds:

* DW 0 to 12: an MWr with 64-bit address (0x60), TC 0, TS = 001, Length 8. Its size is
  4 + 8 + 1 = 13 DW, with header DW 0..3, payload DW 4..11 and the digest at DW 12.
* DW 13 to 15: an MRd with 32-bit address (0x03), 3 DW.
* DW 16: a NOP TLP.
* DW 17 onward: a CplD (0x4A) with Length 40, 43 DW. Its header is DW 17..19 and its payload
  DW 20..58 fills the rest of the flit, and one payload DW remains for the next accepted flit.

Beat 0 (DW 0..15) has two starts. In the cycle of beat 0 the MWr header (DW 0..3) goes to slot 0
and the MRd header (DW 13..15) to slot 1. Beat 1 (DW 16..31) starts with the NOP, which is skipped,
and the CplD header (DW 17..19) goes to slot 0 in the cycle of beat 1. Beats 2 and 3 hold only
CplD payload. Half flit 0 has three starts and half flit 1 has none plus one continuing TLP, so
the packing rule holds.

On VC0 the three TLPs take one P header credit and 2 P data credits (8 DW), one NP header credit,
and one CPL header credit and 10 CPL data credits (40 DW). The MWr's descriptor has data DW 4
and, with ECRC Check Enable set, waits for the ECRC result of DW 0..11 against DW 12. The CplD's
descriptor has data DW 20, and it waits in the park until the flit with its last DW is accepted.
If that next flit is bad, it never passes the verdict gate, the parser still has the CplD open
with one DW to go, and the replayed flit supplies it. The flit holds payload, so it is kept and
forwarded, and both descriptors with data name it in their data flit field.

Credits
=======

Credits are counted per VC and per class (P, NP, CPL). A TLP takes one header credit and
ceil(payload DW / 4) data credits, or none without data. The block advertises the same credits on
both VCs:

=====  ==============  ============
Class  Header credits  Data credits
=====  ==============  ============
P      48              256
NP     32              16
CPL    32              256
=====  ==============  ============

Receiver Overflow (bit 17) is raised when a TLP needs more header or data credits of its class
and VC than are available, that is allocated minus received, with allocated counted as of the
start of the cycle. A release in the same cycle counts from the next cycle, and a consumption and
a release in one cycle both apply. Credits received count only TLPs that are neither malformed
nor FCPE, and an overflowing TLP consumes nothing.

A release on ``sw_fc_release_*`` is registered on entry. It then grows the allocated credits of
its VC and class and sets that class's pending flag, and ``link_start`` sets all six. One update
per cycle goes out on ``dl_fc_*``, carrying the current allocated totals modulo 256 (header) and
4096 (data). Sending the update clears the flag, and further releases of a pending class merge
into it. The classes are indexed VC0 P, NP, CPL, VC1 P, NP, CPL (0 to 5), and the update goes to
the first pending class in round robin, starting after the index sent last. Every pending class
is therefore sent within six cycles, even while the core releases credits of one class in every
cycle (design review, finding 17). The six initial updates after ``link_start`` go out in index
order, because the round robin restarts at index 0.

At ``link_start`` the credits received are set to 0 and the allocated credits to the allocated
minus the received ones. The available credits are kept, so the credits still held by TLPs of
the old link come back through ``sw_fc_release_*`` and the new partner never gets more than the
queues hold. With nothing outstanding the result equals the advertised credits. A release that
reaches the credit check in the ``link_start`` cycle still counts (design review, finding 22).

For example, the core holds 20 VC0 posted TLPs of the old link for a congested egress port when
the link comes back. The initial VC0 P update then carries 48 − 20 = 28 header credits. A partner
given these credits can send 28 TLPs into the 28 free places, and a 29th is a Receiver Overflow. As the old
TLPs drain, their releases raise the allocation to the advertised 48 plus the new link's own
releases, and never beyond (design review, finding 27).

The initial updates can therefore carry fewer credits than advertised, down to 0. In a PCIe
initial flow control advertisement a value of 0 means infinite credits, and a class below the
smallest legal advertisement cannot be initialized at all. The data link layer must therefore
finish flow control initialization only once the updates after ``link_start`` show the
advertised credits of the specification's table for all six classes. That confirms that the
block and the switch core hold nothing of the old link, and it costs nothing when the port was
idle, because the six initial updates then carry the advertised values at once.

A TLP asks for its credits only when its last DW has passed the verdict gate. A TLP cut by
``link_start`` has asked for nothing, so no credits leak at a link event (design review,
finding 24).

Why the header queue cannot overflow
------------------------------------

The header credits total 2 × (48 + 32 + 32) = 224 against 256 queue entries. Only TLPs of
accepted flits reach the credit check and the header queue, so every descriptor in the queue has
passed the credit check. A descriptor holds a header credit that the core has not yet released,
because the core releases credits only for descriptors it has taken, so at most 224 descriptors
are in the queue while the partner keeps to its credits. This still holds across a link event,
because ``link_start`` keeps the available credits. The other 32 entries are a margin. The
queue's full-drop (Receiver Overflow, descriptor dropped) is therefore a guard that fires only
when the core releases credits it does not own.

East side
=========

All three east ports (``sw_data``, ``sw_hdr`` and ``sw_msg``) use a handshake with a ready
latency of two cycles. The block samples ``sw_X_ready`` into a flop in every cycle and asserts
``sw_X_valid`` in cycle *c* only if ``sw_X_ready`` was 1 in cycle *c* − 2. Every cycle with
``sw_X_valid`` = 1 transfers one item, and the switch core must take it. After the core drops
ready, at most two more items arrive, and with ready held at 1 one item per cycle flows. The
valid, payload and ready flops sit at the pins with no logic and no clock gate between them and
the port, and the ready flops have no reset.

The latency of two is what lets every east input go straight into a flop at full rate. With a
plain valid and ready handshake the block would see the core's ready only after the edge at which
the core took or refused an item. Advancing the output register at that edge could lose an item
that was refused, and holding it could send an item twice, so only a port that drops valid after
every item would be safe, at half the rate. With the latency the block never needs to know
whether the current item is taken, because every item shown is taken (design review, finding 26).

Kept flits leave on ``sw_data`` in order, four beats each, with ``sw_data_sof`` on beat 0. With
``sw_data_ready`` held at 1 the data port sustains one beat per cycle, which is exactly the PHY's
rate. Descriptors leave on ``sw_hdr`` in TLP order, one per cycle at most.

Payload goes east ahead of its descriptor. A flit leaves once its verdict and the parser's
per-flit record are in, while a descriptor waits for its TLP's last DW and then for the
descriptors ahead of it in the queue. A 4 KB write has about 17 flits on ``sw_data`` before its
descriptor can leave, and 200 small descriptors waiting in the queue keep the next descriptor
back for another 200 cycles, 50 flit times. The core must therefore take ``sw_data`` under the
stall rule alone and never wait for a descriptor. It stores the forwarded flits in a common
buffer by their count on ``sw_data`` and finds each TLP's payload there from the descriptor's
data flit and data DW fields. A core that held ``sw_data_ready`` low until a flit's descriptor
arrived would break the stall rule, and the block would then Nak legal flits for lack of a slot
(design review, finding 29).

The switch core holds the real receive buffers, one queue per class and VC, sized to the credits
that this block advertises. It must accept descriptors in arrival order into those queues without
waiting on the progress of another class, and it returns credits per class on
``sw_fc_release_*`` as its queues drain. A blocked non-posted request then cannot hold
completions and posted writes behind it.

Stall rule
----------

Because the east port has no spare bandwidth over the PHY, a stalled cycle is made up only in
time in which no stored flit arrives (idle, NOP, duplicate, bad and payload-free flits, or no
flit at all). The core must keep this rule on ``sw_data_ready`` (design review, finding 15):

* while stored flits arrive at line rate, the cycles with ``sw_data_ready`` = 0 add up, and
  their total must stay at or below 64
* every flit time of 4 cycles in which no stored flit arrives gives 4 cycles back

For example, two stalls of 32 cycles each are within the rule at line rate, and a third stall of
32 cycles is allowed after 8 flit times without stored flits. Within the rule no flit is lost or
Naked. ``sw_hdr_ready`` and ``sw_msg_ready`` have no stall limit, because every descriptor in the
queue holds a credit and messages merge while pending. A longer ``sw_data_ready`` stall leaves
payload flits without a free slot. Such a flit is Naked so that the replay recovers it, and a
Corrected Internal Error is recorded.

The 64-cycle figure follows from the slot count. At line rate with every flit carrying payload, a
slot is held from the flit's beat 0 for 7 cycles to the verdict and up to 24 more to the parser's
per-flit record, which is ceil(31 / 4) = 8 slots, plus about 2 for the flit being read and sent.
Each stalled cycle adds one beat to the east queue, so 64 cycles add 16 flits, giving 26 of the
32 slots. The rest is margin, and it covers the next flit, which takes its slot at beat 0.

The data buffer's unit test measured the real limit with the parser's record held at its 24-cycle
bound and every flit stored. The longest single stall that loses nothing is 92 cycles, and 93
gives the first Nak. Two stalls of 46 and 46 cycles pass, and 47 and 46 do not, which confirms
that stall cycles add up. The 92 cycles are a unit-test figure, and 64 is the rule that the core
is held to.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 16 26 8 50

   * - Store
     - Macro (wrapper)
     - Count
     - Organization
   * - Data buffer
     - ``fakeregfile_128x64`` (``rxc_ram_2p_128x64``), one write and one read port
     - 8
     - one beat across all eight at one row, RAM *i* holds beat bits [64 *i* + 63 : 64 *i*],
       slot *s* beat *b* at row 4 *s* + *b*, 32 slots
   * - Header queue
     - ``fakeram7_64x256`` (``rxc_ram_1p_64x256``), single port
     - 4
     - descriptor *n* in bank *n* mod 4 at row (*n* div 4) mod 64, so the descriptors of one
       cycle do not share a bank
   * - Header log
     - ``fakeram7_64x256`` (``rxc_ram_1p_64x256``), single port
     - 2
     - side by side, 64 entries of 512 bits

Every flit takes a free data buffer slot at its beat 0, because its Flit Usage is known only at
beat 3. When none is free the flit is written nowhere, and only a payload flit with *S* = *E*
becomes bad for that reason (rule 6). A slot freed at a clock edge, by a verdict or by the east
port, can be given to a flit from the next edge on. Discarded flits free their slot at the
verdict. Accepted flits wait for the parser's per-flit record (``pf_valid``, ``pf_has_payload``,
in flit order), after which a flit with payload is queued east and one without is freed.

The header queue takes up to four writes per cycle from the parser without stalling them,
because the PHY cannot be held. A read uses a bank only in a cycle with no write to it. The read
side fetches any of the next four descriptors whose bank is free into a four-entry reorder buffer,
and one descriptor per cycle leaves in order. At three writes per cycle the free bank rotates, so
reads still keep up with one descriptor per cycle. Four writes per cycle (16 TLPs in every flit)
drain nothing, which is a burst that the queue absorbs within the credits. A descriptor with a
checked digest stays in the queue until its ECRC result has arrived. Results arrive in queue
order, so a result for a later descriptor also releases every checked descriptor ahead of it.

The kit ships no usable simulation model for these macros, and the project has written models
with the kit's pin names. Their Liberty views are typical only, so any figure that rests on them
is an estimate.

Macro input slew
----------------

Every table of the macro views that an input slew indexes (the setup and hold of every input,
the clock-to-output and the energy tables) stops at 227 ps. A slew beyond it is extrapolated, so
the macro's timing there is not characterized. The views set no transition limit on their
inputs, and OpenSTA applies a library's ``default_max_transition`` to outputs only, so nothing
judged these pins up to release 2.1. On release 2.1's layout the worst of the 2,758 macro inputs
read 304.4 ps at SS on sign-off's extraction, and 47 pins on 19 nets were past the tables (run
slew-01).

The limit is 217 ps on every macro input, 10 ps inside the tables. Sign-off judges the limit on
its own extraction, and the margin keeps a pin inside the tables when another extraction reads it
slower, as the chip's flat timing will: on release 2.1's layout the flow's extraction and
sign-off's differed at a macro input by up to 14.5 ps, and sign-off's read up to 7.8 ps slower at
SS and 8.9 ps slower at FF (run slew-01). The views are typical only, so the tables' end stands
for SS and FF alike, and the limit there is an estimate. SDC can set a transition limit on the
design, a port or a clock but not on a cell's pin, so ``make macro-views`` writes run-time copies of
the two views with ``max_transition : 0.217`` on each input pin. The repairs of the ECO (section
Release 2.2 ECO) and sign-off read these copies, and sign-off's electrical check holds every macro
input to the limit at SS, TT and FF. The ECO repairs the nets over 200 ps on the flow's
extraction, which leaves room for the 9 ps by which sign-off's can read slower.

The long nets were the cause on release 2.1. The data buffer's two address buses fan out from one
buffer to the eight register files, which stand in a column, over 207 to 229 um of wire. The
header queue's write data and address nets run 160 to 190 um from the write crossbar's gates, or
from a BUFx3, to a bank's pins. The repair puts buffers on those nets near the pins and sizes
their drivers, and leaves the clock pins' budgets as they are. ``make macro-slew`` lists the slew
of every macro input at SS and FF, on the flow's extraction and on sign-off's, with each net's
driver and length.

Sizing
======

Header slots
------------

We set ``HDR_SLOTS`` to 4. Eight slots over the two beats of a half flit match the packing limit
of eight TLPs per half flit, but a single beat can start six TLPs, so the bound needs a proof.

Let *s*\ :sub:`b` be the non-NOP starts in beat *b* and *c*\ :sub:`b` the backlog, the starts
still waiting after the cycle of beat *b*. Starts are served in stream order, the backlog first,
and a start whose header runs into the next beat is served like any other, in its own beat's cycle
when a slot is free, and waits in the park for its tail (section Parser operation). With four
slots,

   *c*\ :sub:`b` = max(*c*\ :sub:`b−1` + *s*\ :sub:`b` − 4, 0)

No start is lost while *c*\ :sub:`b` ≤ 4, because the whole backlog is then served in the next
cycle while its beat is still in the window. We take one beat per cycle, the worst case, since a
cycle without a beat cannot raise the backlog.

Three facts hold for a flit that keeps the packing rule:

1. A beat of 16 DW holds at most 6 starts, because the smallest non-NOP TLP is 3 DW (an MRd or
   Cpl with a 3-DW header), so 3 (*s* − 1) ≤ 15. Beat 3 has 11 TLP DW and at most 4 starts.
2. A beat with 6 starts has them at DW 0, 3, 6, 9, 12 and 15. It begins with a start and its last
   header runs into the next beat. A beat that begins inside a header has at most 5 starts, so two
   beats with 6 starts cannot follow each other.
3. The two beats of a half flit have at most 8 starts between them, and at most 7 when a TLP
   continues into the half flit from before.

**Claim.** For a stream of flits that keep the packing rule, the backlog is at most 4 after every
beat and at most 2 after the last beat of each half flit.

**Proof.** By induction over half flits. The backlog is 0 after ``link_start``. Let a half flit
with beats *p* and *q* begin with a backlog *c* ≤ 2. After beat *p* the backlog is at most
2 + 6 − 4 = 4, and after beat *q* it is

   *c*\ :sub:`q` = max(*c* + *s*\ :sub:`p` + *s*\ :sub:`q` − 8, *s*\ :sub:`q` − 4, 0)
   ≤ max(*c*, 2, 0) = 2

by facts 3 and 1. In half flit 1 beat *q* is beat 3, whose 4 starts only make the bound easier.
Flits that the parser does not take add cycles without starts. ∎

A legal stream in fact reaches a backlog of 3 at most. A half flit that ends with a backlog of 2
gets it from six starts in its last beat, since otherwise *c*\ :sub:`q` ≤ *c* + *s*\ :sub:`p` +
*s*\ :sub:`q` − 8 ≤ 1: by induction a half that begins with 2 has a TLP continuing into it and so
at most 7 starts (fact 3). The last of those six runs into the next half flit, whose first beat
then holds at most 5 starts (fact 2), so the backlog after it is at most 2 + 5 − 4 = 3, and after
a half flit that ended with 1 or less it is at most 1 + 6 − 4 = 3. A flit with 2, 5, 6 and 2 starts
in its beats has backlogs of 0, 1, 3 and 1. Beat 0 ends with a TLP at DW 13 whose 4-DW header runs
into DW 0 of beat 1, beat 1 has 3-DW TLPs at DW 1, 4, 7, 10 and 13, and beat 2 has six. An
assertion in the parser checks, on every accepted half flit, that a backlog above the bound or a
dropped start comes only with a packing violation.

At three slots the same window loses headers of a legal flit. Take the flit with 6, 2, 6 and 2
starts (3-DW TLPs at DW 0, 3, ..., 15 in beats 0 and 2). The backlogs are 3, 2 and 5, and in the
cycle of beat 3 the three slots serve three of beat 2's five waiting starts. The other two are
still waiting when beat 2 leaves the window, so two headers are lost. The PHY cannot be held, so
3 is not used.

Only accepted flits reach the header slots, so the garbage lengths of a bad flit never count
here. A flit with a good CRC that breaks the packing rule can, however, leave more. After a
backlog of 1, a half flit 0 with 6 and 4 starts, whose second beat ends where a TLP ends, leaves a
backlog of 3, and 6 starts in the next beat would then leave 5, one more than the slots serve
before that beat leaves the window. The parser therefore drops the starts above the recurrence's
cap: any backlog above 2 at the end of each half flit, and any above 4 after other beats. By the
claim only a half that broke the rule leaves more, so the next half flit starts within the bound
(design review, finding 19). Dropped starts get no descriptor and take no credit, and the flit
that broke the rule reports its DLPE.

Data buffer and header queue
----------------------------

The 32 data buffer slots are sized in the stall rule above. The 256 header queue entries are
sized in the credit section.

Cells and area
--------------

The first full synthesis of the RTL (at commit 11df986) counted 91,249 cells, 22,432 of them
registers, in 25,018.8 um² including the 11,584 um² of macros.

.. list-table:: Cells from the first full synthesis
   :header-rows: 1
   :widths: 70 30

   * - Unit
     - Cells
   * - Capture with its copies
     - 3,119
   * - Flit CRC
     - 9,400
   * - Flit check
     - 551
   * - Ack/Nak
     - 220
   * - TLP parser
     - 45,976
   * - ECRC
     - 13,047
   * - Credit check
     - 3,722
   * - Data buffer control
     - 2,450
   * - Header queue control and reorder buffer
     - 6,812
   * - Classifier
     - 266
   * - Header log control and staging
     - 4,655
   * - Registers
     - 498
   * - Ring node
     - 497
   * - Top level
     - 36
   * - Total
     - 91,249

The plan had 48,000 cells, and the count is about 1.9 times that. Most of the difference is in
the parser, which was planned at 9,000. It holds each 512-bit beat for about 13 stages, until its
flit's verdict and the credit decisions of its TLPs, which alone is about 7,000 flops. Its four
7-DW header extractors add most of the rest. The ECRC, planned at 10,000, grows with the DWs that
its chain holds. ``HDR_SLOTS`` is fixed at 4 by function, so the count corrects the planned
figure, and no logic is added or removed to reach it.

The RTL was frozen at commit 1437445, whose last change gave the credit update's ``dl_fc_vc``
and ``dl_fc_type`` outputs a reset. Its synthesis counted 88,246 cells, 22,464 of them registers,
in 24,914.2 um² including the macros. After the scan swap the standard cells take 15,254 um²,
which fixes the outline (section Floorplan).

Three changes followed the freeze, each for a reason found in a review or a proof. The reset
synchronizers gained two plain flops (design review, finding 28), the east ready and release
inputs lost the synchronous reset in front of their flops (finding 26), and the header log's
room table got all eight entries that its three-bit index can select, which let its unit
equivalence proof finish. Synthesis of commit 7135148 counts 88,251 cells, 22,470 of them
registers, in 24,902.5 um², and the outline stays as frozen.

Release 2.0 takes the beat store of the ECRC out of the parser (section ECRC terms) and holds
waiting beats by clock gates. The registers and area by unit, from synthesis with the units kept
apart, compare with release 1.1 as follows.

.. list-table:: Registers and standard-cell area (synthesis, before scan) by unit
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Unit
     - Registers 1.1
     - Registers 2.0
     - um² 1.1
     - um² 2.0
   * - Start finder (stages 1 to 8)
     - 5,630
     - 5,973
     - 2,650.7
     - 3,224.9
   * - Header slots and window
     - 2,190
     - 2,190
     - 1,595.4
     - 1,533.7
   * - Decode, credit requests and descriptors
     - 2,688
     - 2,656
     - 1,489.8
     - 1,479.3
   * - Stream to the ECRC
     - 2,253
     - 170
     - 882.5
     - 156.4
   * - ECRC
     - 3,222
     - 477
     - 2,059.3
     - 600.9
   * - Parser and ECRC together
     - 15,983
     - 11,466
     - 8,677.7
     - 6,995.2

The 4,517 registers fewer are the stream's four copies of the beat (2,048), the ECRC's chain of
DWs and registers (1,792 DW bits, 256 register bits and their marks), less the terms that the start
finder now carries (32-bit register, compare bits and the open TLP's compare, 76 bits in each of
stages 5 to 8) and the ECRC unit's three tail stages. At the scan flop's 0.3645 um² that alone is
1,646 um². The start finder grows by the ECRC's XOR steps, which the ECRC loses. The clock gates
at the verdict gate and at the window's older beat took 311 um² of hold multiplexers away, as two
syntheses of the same RTL with and without them showed.

The RTL of release 2.0 was frozen at commit 7ec3b74, after the fixes of its review (design review,
rows 30 to 36). Its flat synthesis counts 77,652 cells, 17,968 of them registers, in 23,134.7 um²
including the 11,583.8 um² of macros. After the scan swap the standard cells take 13,137 um², 13.8 %
less than release 1.1's 15,233 um² and under the 13,710 um² that release 2.0 aims at, and that fixes
the outline of release 2.0 (section Floorplan). A later commit only moved two register declarations of the
descriptor build ahead of their first use, which one synthesis front end requires, and synthesis
gives the same netlist byte for byte.

Errors and AER
==============

Error classes
-------------

The block implements six uncorrectable and four correctable errors. Severity defaults follow the
PCIe error handling notes (sections Uncorrectable Errors and Fatal Errors). Severity and mask bits
exist only for implemented errors, and the notes require an unimplemented error's severity bit to
read 0, so Surprise Down (bit 5) reads 0 and the Uncorrectable Error Severity register resets to
0x00062010 (design review, finding 20).

.. list-table:: Uncorrectable errors
   :header-rows: 1
   :widths: 6 28 10 10 16 30

   * - Bit
     - Error
     - Mask
     - Severity
     - Header logged
     - Raised by
   * - 4
     - Data Link Protocol Error
     - 0
     - 1
     - zeros
     - flit check (rules 2, 3, 5), parser (packing rule)
   * - 12
     - Poisoned TLP Received
     - 0
     - 0
     - yes
     - header queue read-out
   * - 13
     - Flow Control Protocol Error
     - 0
     - 1
     - zeros
     - parser
   * - 17
     - Receiver Overflow
     - 0
     - 1
     - zeros
     - parser, header queue full-drop
   * - 18
     - Malformed TLP
     - 0
     - 1
     - yes
     - parser
   * - 19
     - ECRC Error
     - 0
     - 0
     - yes
     - header queue read-out

.. list-table:: Correctable errors
   :header-rows: 1
   :widths: 6 40 10 44

   * - Bit
     - Error
     - Mask
     - Raised by
   * - 0
     - Receiver Error
     - 0
     - flit check (rule 1)
   * - 13
     - Advisory Non-Fatal Error
     - 1
     - classifier (advisory case)
   * - 14
     - Corrected Internal Error
     - 1
     - flit check (rule 6, no free slot)
   * - 15
     - Header Log Overflow
     - 1
     - header log

The flit-mode conditions that the PCIe error handling notes list under Fatal Errors as Data Link
Protocol Errors are the ones that rules 2, 3 and 5 and the packing rule check. Flit mode has no
Bad TLP or Bad DLLP error (PCIe error handling notes, Correctable Error), so a flit that fails
its CRC is a Receiver Error.

Handling
--------

A correctable error *j* sets Status[*j*] when Mask[*j*] = 0, and then makes ERR_COR pending if
COR reporting is enabled. Header Log Overflow is handled the same way.

An uncorrectable error *i* is handled in one of two ways.

* Advisory case: *i* is Poisoned or ECRC Error, the TLP is routed, and Severity[*i*] = 0. A
  switch is an intermediate receiver for a routed TLP and must treat these as Advisory Non-Fatal
  Errors, leaving the decision to the final receiver (PCIe error handling notes, Intermediate
  Receiver). Status[*i*] is set and the header recorded if Mask[*i*] = 0. Correctable bit 13
  (ANFE) is set if its mask is 0, and if it is and COR reporting is enabled, ERR_COR is made
  pending.
* Otherwise, nothing happens when Mask[*i*] = 1. With Mask[*i*] = 0, Status[*i*] is set, the
  header (or zeros for errors without one) is recorded, and ERR_FATAL (Severity[*i*] = 1 and
  FATAL reporting enabled) or ERR_NONFATAL (Severity[*i*] = 0 and NONFATAL reporting enabled) is
  made pending.

All three reporting enables are 0 after reset, so no message is sent until software enables
them. With the default masks an advisory error sets its uncorrectable status bit and records the
header but sends nothing, because ANFE is masked.

Messages
--------

There is one pending flag per message type. A new error of a type that is already pending merges
into it. Under the east handshake a message is presented only when ``sw_msg_ready`` was 1 two
cycles before, and a presented message is always taken. The port presents the highest pending
type (FATAL, then NONFATAL, then COR) for one cycle, and that type's flag clears as it is
presented. An error of the same type in that cycle sets the flag again.

Header log
----------

An entry holds header DW0 to DW6 and the error's bit index. The first RAM of the pair holds DW0
to DW3 and the bit index, and the second holds DW4 to DW6. The log is written at most once per
cycle, so a four-entry staging queue sits in front of it. In one cycle up to seven events can
arrive: one from each of the four parser slots, one from the header queue read-out, one from the
header queue full-drop and a DLPE from the flit check. Poisoned TLPs and ECRC errors come from
the header queue read-out at no more than one per cycle, which the log keeps up with. Bursts above
the log's rate come only from the parser (Malformed, FCPE and Receiver Overflow). Only events that
are not masked are recorded. Events without a header (FCPE, Receiver Overflow, DLPE) record
zeros.

Events enter the staging queue in this order: parser slots 0 to 3, the header queue read-out, the
header queue full-drop, then the flit check's DLPE (design review, finding 18). The room an event
finds is counted from the entries held at the start of the cycle and the events ahead of it in the
same cycle. The entry written to the log in that cycle frees its place only from the next cycle.

The staging queue writes one entry into the log in every cycle in which it holds one, except a
cycle in which the log reads a new head back from its RAM after a removal. A burst of events
therefore records as many entries into a non-empty log as into an empty one.

With Multiple Header Recording Enable set, the log keeps up to 64 entries, counted together with
the staging queue. An event that finds the staging queue or the log full is not recorded and sets
Header Log Overflow in the next cycle. With the enable clear, the log keeps one entry. An event is
then recorded only when the log and the staging queue are both empty at the start of the cycle,
and only the first such event of the cycle. The others are dropped without an overflow. Clearing
the enable removes no entry: the entries already held stay and are read out in order.

The First Error Pointer and the Header Log registers show the head entry, which is kept in flops.
Writing 1 to the Uncorrectable Status bit that the First Error Pointer names removes the head one
cycle after the write, and the next entry moves up. The entries held in the header log status
register include the staging queue.

Ring node
=========

The management ring carries 32-bit words, and a packet is two words on consecutive ring cycles,
a header and a data word. The packet format is in the interface document. Every packet that is
not a request to this node passes through a fixed two-stage pipeline and leaves two cycles later,
unchanged and in order. A request to this node (destination = ``ring_node_id``) is consumed, and
the node carries it through the crossing to the registers and returns a response.

The response header goes out in a cycle in which no pass-through word moves to the output and the
word arriving on ``ring_in_*`` is idle, and its data word follows in the next cycle. The response
thus waits for two free word slots in a row, with no upper bound, and pass-through traffic is
never delayed. The ring master must leave such gaps, or the response waits for as long as the
ring stays busy. On an idle ring with a 2.5 ns ring clock the response's header word leaves 12 ring
cycles after the request's header word arrives at a 1.0 ns core clock, and 11 or 12 by the two
clocks' phase at the 1.1 GHz grade's 909 ps. The response carries the request's
tag and offset. At most one request to this node may be outstanding: a second one whose header
word is sampled before the ring edge that puts the first response's data word on ``ring_out_*`` is
dropped without a response, and one sampled at that edge or later is served.

The crossing is a request and acknowledge handshake with toggle signals through two-flop
synchronizers (``rxc_sync``). Each half is reset by either domain's reset, each synchronized into
its own domain.

The crossing's latency follows from its registers. The ring half takes the data word into its input
flop at ring edge *t*\ :sub:`L`, loads the request data register at the next edge, holds the request
for two more ring cycles and flips the request toggle at *t*\ :sub:`L` + 3 *T*\ :sub:`ring`. The core
half passes the toggle through its two synchronizer flops, captures the request at the next edge
and carries out the access in the cycle after that. A write strobe is active in that cycle, so
every register takes the new value at the edge that ends it, and a read's response register samples
the read data at the same edge. Counted from *t*\ :sub:`L`, a write therefore applies from core
cycle *K* + 4 and a read returns the state of cycle *K* + 3, where *K* is the number of core edges
before the toggle reaches the first synchronizer flop. The clock trees and the toggle's wire move
that moment by Δ against the pins, −126 to −55 ps on release 2.2's layout, and a toggle that arrives
within the flop's setup and hold window of an edge moves the access by one cycle (interface, When an
access takes effect). At 1.0 ns and a 2.5 ns ring a write applies from cycle 11 or 12, and at the
1.1 GHz grade's 909 ps from cycle 12 or 13. The core half then holds the response for five cycles
before it flips the acknowledge toggle, and the ring half samples the response only after its own
two synchronizer flops have passed that toggle, so the response has been stable for more than five
core cycles when it is taken, against the crossing paths' bound of one core period.

Clocks, resets and modes
========================

Clocks
------

=====  ============  ==========================  ===================  ============================
Clock  Port          Period                      Uncertainty (setup,  Loads
                                                 hold)
=====  ============  ==========================  ===================  ============================
core   ``core_clk``  1.0 ns                      30 ps, 10 ps         all logic but the ring node,
                                                                      all 14 macros
ring   ``ring_clk``  2.5 ns, asynchronous to     75 ps, 10 ps         ring node and its half of the
                     core                                             crossings
=====  ============  ==========================  ===================  ============================

The 1.1 GHz speed grade runs the core clock at 909 ps and leaves every other clock, uncertainty and
port budget as above (signoff/rxc_fast.toml, with its functional constraints in constraints/fast).

The two clocks meet only in the crossings, through ``rxc_sync`` and the reset synchronizers.

Resets
------

Each domain has an active-low reset (``core_rst_n``, ``ring_rst_n``). Each is asserted
asynchronously at the pin and taken into its own domain by ``rxc_reset_sync``, and the logic behind
the synchronizer uses a synchronous, active-high reset, because the ASAP7 scan flops have no
asynchronous clear. The synchronizer clears its first two flops at once and passes their state
through two plain flops, so its output changes only at a clock edge, when the reset asserts as well
as when it releases. Counted in rising edges of the domain's clock, which must run during reset,
the logic is in reset from the second edge after the pin falls to the fourth edge after it rises.
The two cleared flops are the only flops with an asynchronous clear, and all four stay off the
scan chains. No port accepts a transfer while the logic behind it is in reset.

The plain flops matter where one domain's reset reaches logic that keeps running. The ring reset
clears the core half of the register crossing while the core works, and the core reset clears the
ring half while the ring carries other nodes' packets. If the cleared flops drove the synchronous
resets directly, their fall could meet a clock edge a few picoseconds before some flops and after
others. For one cycle a register write could then survive with some address or data bits cleared,
or a damaged packet could go out on the live ring. Behind the plain flops every flop of the
domain sees the reset at the same edge, and the path is timed like any other (design review,
finding 28).

A core reset alone clears the whole core domain, the AER registers and the header log included.
From the third core clock edge after ``core_rst_n`` falls until the synchronized reset is
released, every ``sw_*_valid`` and ``dl_*_valid`` output is 0, and the block ignores the release
inputs. The ready inputs are sampled by flops without a reset, and a ready seen in the last reset
cycle can let an item out two cycles later, which the ready latency allows. The link state
(expected sequence number, credits) is lost with it, so the chip must take the port's data link
down with the core reset. The credits restart at the advertised values, so the switch core empties
the port's queues before ``dl_link_up`` rises again and sends no release for a descriptor that it
took before the reset. Out of reset the block drops every beat until it sees ``dl_link_up`` = 1,
and the first cycle out of reset with ``dl_link_up`` = 1 counts as a rising edge, which starts
the link as described below. The ring node keeps forwarding other nodes' packets during a core
reset and answers requests to this node with an error response (status 01, data 0) without
touching the registers. A request that was in the crossing when the core reset arrived is also
answered with an error response.

A ring reset alone clears the ring node, and ``ring_out_valid`` is 0 from the third ``ring_clk``
edge after ``ring_rst_n`` falls until the release. Packets that reach the node during the reset
are lost. After ``ring_rst_n`` rises, the node takes words from the fifth rising edge of
``ring_clk`` on, because the release passes the synchronizer's four flops and then the input flop.
A packet whose header arrives at the first to fourth edge is lost with its data word, and a
request to this node among them gets no response. The core keeps checking traffic, and its error messages
go out on ``sw_msg_*`` as usual. An access in flight is ended with an error response
if the ring side is alive to send it. After a ring reset the core half drops any pending response
and waits for the request toggle to return to idle before it serves again, so no stale response
or phantom request survives.

Link state
----------

``dl_link_up`` is registered as ``link_up_q``. While ``link_up_q`` = 0, capture drops every beat.
In the cycle after a rising edge of ``link_up_q`` a one-cycle pulse, ``link_start``, resets all
per-link state. Capture takes beats from the second edge after the edge that first samples
``dl_link_up`` = 1 (with ``dl_link_up`` held at 1 through a core reset, from the sixth edge after
``core_rst_n`` rises), and the first beat taken must be beat 0 of a flit: a flit whose beat 0
comes earlier is cut, and every later flit of that link then has a framing error. ``link_start``
resets:

* the beat counter and the flit CRC state
* *E* := 1 and *NP* := 0
* the parser's carry and checkpoint, and its open TLP and partial header, so the first beat of the
  new link has no open TLP for the ECRC
* data buffer slots of flits without a verdict (freed)
* credits received := 0 and allocated := allocated − received (section Credits)
* the credit update flags, all six set for the initial updates

The flit check judges a flit only while ``link_up_q`` stays 1 through its verdict pipeline. A
flit whose beat 3 is followed by ``dl_link_up`` = 0 at the first or second rising edge after it
gets no verdict and no Ack or Nak, sends nothing east and takes no credits. The link is down, so
the partner's replay buffer is discarded with it and nothing is lost that the link still owes.
A flit judged before the drop keeps its verdict, and the flit check never sends a verdict after
``link_start`` for a flit captured before it. Flits already accepted keep their slots, data already committed in the data buffer and descriptors
already in the header queue are not flushed, and they drain east as usual. After ``link_start``
the block sends an initial credit update for each VC and class, six in all, in the order VC0 P,
NP, CPL, then VC1 P, NP, CPL.

The kept-flit counter, which numbers the flits on ``sw_data`` for the data flit field of the
descriptor, is not per-link state. It restarts only at the core reset, so the data flit field
stays in step with the core's count on ``sw_data`` while flits of the old link drain (design
review, finding 16).

``dl_link_up`` must stay low for at least 32 core cycles. The last flit judged before the link
dropped still gets its parser record and ECRC results up to about 20 cycles later, and
these must land before ``link_start`` resets the state they update. The parser clears its
pipeline at ``link_start`` and relies on this rule for the per-flit record of every accepted flit
to have been sent by then. A retraining link is down for far longer, so the rule costs nothing
(design review, finding 21).

A TLP still open at the drop is cut. It has sent no descriptor, credit request, error or digest
mark, because all of them wait for its last DW, so nothing of it reaches the east port or the
header queue (design review, findings 23 and 24).

Modes and scan
--------------

=====  ===========  ===========================  ==========================================
Mode   ``scan_en``  Clocks                       Timed
=====  ===========  ===========================  ==========================================
func   0            core 1.0 ns, ring 2.5 ns     every functional path and port budget
shift  1            both at 10 ns (100 MHz)      scan chains and the scan ports
=====  ===========  ===========================  ==========================================

Scan is full scan with 16 chains in the core domain (``scan_in[15:0]``, ``scan_out[15:0]``) and
one in the ring domain (``scan_in[16]``, ``scan_out[16]``), so no chain crosses a clock. The
chains are stitched in the layout flow after global placement, and the RTL ties ``scan_out`` to 0.
The scan flops drive the chain from their inverted output (QN), so the data inverts at each flop
along a chain.

=============  ======  ==================
Chains         Count   Flops per chain
=============  ======  ==================
core           16      1,111 to 1,112
ring           1       163
=============  ======  ==================

That is 17,948 scan flops in all on the layout of release 2.0 (22,450 in release 1.1). The scan
shift simulation of its routed netlist shifted 1,368 cycles through all 17 chains with no mismatch
(run layout-13). Clock gates are the
ICG cell behind ``rxc_clock_gate`` with the test enable on ``scan_en``, so gated flops shift.
``scan_en`` is a constant in each mode. The test program changes it only while the clocks are
stopped and holds both resets inactive during shift.

In shift mode ``scan_in`` and ``scan_en`` get an input delay of 5.0 ns and ``scan_out`` an
output delay of 5.0 ns, half of the 10 ns period on each side, each counted from the mean clock
arrival at the registers, with minimum delays of 0 ns. The chip's half covers its scan routing,
which may cross a large part of the die between this block and the next one on the chain. The
block's half covers the path from the north pin to the first chain flop or from the last flop to
the pin, which is a few hundred picoseconds of buffered wire in a block of 185 by 297 um of core,
so the block's side closes easily. The minimum delay of 0 ns means the block holds its first flop
against data that changes at the clock edge, because shift paths are hold-critical and the chip
adds no hold margin.

In functional mode ``scan_out`` carries an output delay of 0.5 ns and ``scan_en`` an input delay
of 0.5 ns. ``scan_in`` still reaches the SI pin of its chain's first flop there, and the SI pins'
checks are timed in functional mode too, so the scan inputs must meet hold in both modes.

Port budgets
------------

Every south and east output comes straight from a flop and every south and east input goes
straight into a flop, because the budgets leave only 350 ps and 500 ps inside the block. The west
inputs go straight into the capture flops, and the north ring ports are registered in the ring
domain.

=======  ==========================================  ====================================
Edge     Ports                                       Budget (delay outside, of the cycle)
=======  ==========================================  ====================================
west     ``phy_rx_*``                                input 400 ps of 1.0 ns
south    ``dl_*`` outputs                            output 650 ps of 1.0 ns
south    ``dl_tx_*``, ``dl_link_up``                 input 650 ps of 1.0 ns
east     ``sw_*`` outputs                            output 500 ps of 1.0 ns
east     ``sw_*`` inputs                             input 500 ps of 1.0 ns
north    ``ring_*``                                  1.1 ns each way of 2.5 ns
north    ``scan_in``, ``scan_en``, ``scan_out``      5.0 ns each way of 10 ns in shift mode
north    ``scan_en``, ``scan_out``                   0.5 ns of 1.0 ns in functional mode
=======  ==========================================  ====================================

Port budgets count from the mean clock arrival at the registers, so insertion delay costs the
ports nothing as long as the clock tree holds every port register within the sign-off window
(30 ps) of that mean.

Floorplan
=========

Outline
-------

The outline is a rectangle 1.6 times as tall as it is wide, with west and east as the long edges.
Utilization is the standard-cell area of the scan netlist plus the macro area, over the core
area, and it is 45 % at RTL freeze. The outline of release 2.0 was fixed from the scan netlist of
its frozen RTL (commit 7ec3b74) and never grows after that.

The macros cover 8 × 8.36 × 33.60 + 6 × 33.25 × 46.80 = 2,247 + 9,337 = 11,584 um². The
standard cells of the frozen scan netlist take 13,137 um², so the core needs
(13,137 + 11,584) / 0.45 = 54,936 um². At 1.6:1 that is 185.29 um wide and 296.5 um tall, and
the edges are rounded up to the site width (0.054 um) and the row height (0.27 um).

=========  ===================  ===========  ===================
Outline    Size (um)            Area (um²)   Release 1.1 (um²)
=========  ===================  ===========  ===================
Core       185.328 × 296.730    54,992       59,698
Die        189.648 × 301.050    57,093       61,886
=========  ===================  ===========  ===================

The die adds a margin of 2.16 um on every side. The rounded core gives a utilization of 44.95 %,
and the macros take 21 % of it. The macro areas rest on the typical-only views, so these figures
are estimates in that respect.

Placement
---------

The macros are placed from the data flow, which runs west to east. Every macro keeps a halo of
4.32 um at its sides and 2.16 um at top and bottom. The wider side halo keeps cells back from the
pin edges, where wires turn up to M6.

* The west part holds capture, flit CRC, flit check, parser and ECRC, with no macro. The
  512-bit beat fans out there into the flit CRC's XOR trees, the start finder with its ECRC
  terms, the four DW muxes and the buffer's write port. The three capture copies stand at the
  west edge, one for each consumer, and the placer and the repairs buffer their fan-out. The
  buffer columns' move west shortens the write copy's path to the west column's pins by about
  9 um. Capture with its repair and hold buffers is 5,206 placed cells (4,902 in release 1.1),
  3,077 of them hold buffers on the west inputs (run signoff-06, attributed as in run
  area-power-01).
* The data buffer stands as two back-to-back columns of four register files at 45 % of the core's
  width, the west column's pins facing west and the east column's facing east. Each column is 8.36 um wide
  and 4 × 33.60 = 134.4 um tall, so each 512-bit stream crosses only the 16.8 um of the two
  columns. The columns stand 0.118 um apart. The register file's width is off the 0.054 um site
  grid, and columns snapped to the grid 10 nm apart broke the M1 to M4 spacing rules at every
  row joint, so the west column stands two sites off the east one.
* The header queue is a column of four RAMs near the east edge with its pins facing west toward
  the parser. The banks stand 2.16 um apart, which keeps their pins on M4 tracks, so the column is
  4 × 46.80 + 3 × 2.16 = 193.68 um tall. A strip of 7 um between it and the east edge holds the
  east output flops.
* The queue's write crossbar and reorder buffer, and the data buffer's read side, sit in the gap
  between the buffer columns and the queue, into which both columns turn their pins. The gap is
  53 um wide. With the columns centred and a 10 um strip, as in release 1.1, it was 41 um on the
  smaller outline and crowded at placement (run layout-11).
* The two header log RAMs sit at the north edge above the header queue, facing each other across
  a 16 um channel (the west one mirrored with its pins east, the east one with its pins west).
  The queue column leaves 296.73 − 193.68 − 46.8 = 56.3 um of height under the log.
* The flit check and credit logic sit near the south pins on the west half of the south edge.

The macros block M1 to M4, and M5 and M7 run vertically, so M6 is the only layer that carries
signals east and west over a macro. Over the buffer columns M6 has 134.4 / 0.064 = 2,100 tracks.
Every fourth is reserved and the power straps take three in every forty, which leaves about 1,420
free, and the parser's 1,024-bit write bus to the header queue would take most of them. The bus
therefore runs through the channels above and below the buffer columns, 512 bits in each. The
columns are centred between the south edge and the header log, so each channel is about 57 um
tall, with about 1,180 M4 tracks and 600 free M6 tracks.

Pins
----

=====  =====================================================  ====  ========
Edge   Ports                                                  Pins  Layer
=====  =====================================================  ====  ========
west   ``phy_rx_*``                                           515   M4
east   ``sw_*``                                               793   M4
south  ``dl_*`` (west half of the edge)                       69    M5
north  clocks, resets, ``scan_*``, ``ring_*``                 110   M5
=====  =====================================================  ====  ========

Pins stay on M4 and M5 so that none lands on a reserved M6 or M7 track. The prefixes are fixed,
because the sign-off limits match ports by them.

Clock tree and hold repair
==========================

Clock tree
----------

The core clock enters on the north edge and runs as a trunk on M6 and M7 to the middle of the
block, and the ring clock reaches the ring node at the north edge the same way. The trunks are
held to M6 and M7 in global and in detailed routing. The tree is built with a skew bound of
40 ps, and every register that drives or samples a port must sit within the sign-off window of
30 ps of its clock's mean arrival at the registers.

Each macro clock pin is 25 fF, as much as about fifty flop clock pins, and the design has 22 of
them (``rclk`` and ``wclk`` on each register file, ``clk`` on each RAM). The macro clock pins are
disconnected while the tree is built. Each then gets a leaf buffer of its own on the register
tree, sized and placed so that its arrival lies nearest the flops' mean at both corners. A
separate macro tree would clock the macros early, and hanging them on a flop leaf after the tree
is built would make that leaf late. The macros' inputs need 50 ps of hold in their typical-only
views, which their timing checks hold.

The tree is the same in release 2.1 as in release 2.0: the same placement, the same builder
settings and the same macro leaves, so the tree that hold repair starts from is unchanged (the
tree stage's database before repair is the same file in both flows). The tree does nothing of its
own for hold. Its skew bound keeps the launch and capture clocks of neighbouring flops close, and
the hold record shows that this is enough for the start finder's delay stages: before any repair,
only 134 of the 8,815 flop-to-flop endpoints with nothing but buffers and inverters between them
miss hold at the fast corner (run hold-01). In release 2.1 the flop-to-flop class holds 1,046 hold
cells (0.25 mW), most of them from the margin after routing. Putting each delay stage's launch and
capture flops on one leaf buffer could save part of those, and was not tried.

The clock report on the routed block of release 2.1 (run layout-14, extracted parasitics) gives
these figures. They rest on the typical-only macro views and are estimates.

======  ==================  ========================  ========================
Corner  Flops' mean (ps)    Port registers (ps)       Macro clock pins (ps)
======  ==================  ========================  ========================
slow    251.7               12.0                      6.9
fast    149.5               9.0                       3.9
======  ==================  ========================  ========================

The port and macro columns are the largest distance from the flops' mean. Release 2.0's tree, the
same tree before its routing, read 251.0 and 149.0 ps, with 10.4 and 8.8 ps at the port registers
and 6.1 and 4.0 ps at the macros. Release 1.1's tree had a mean of 290.7 ps at SS and 168.1 ps at
FF, with 16.7 and 14.7 ps at the port registers. The smaller block of release 2.0 has shorter trunks
and fewer registers, so its tree is shallower.

Hold repair
-----------

Hold is a fast-corner matter in this block: the flops' clock-to-output at FF is about 30 ps, the
hold uncertainty is 10 ps, the 5 % early and late derates act on about 150 ps of tree, and a flop
that feeds the next one straight, or the next flop on its scan chain, has almost no wire between
them. Release 2.0 repaired every endpoint to a margin of 20 ps after the tree and on the global
routes, because a 10 ps margin had left west input ports short of hold on extracted wires. The
hold record of release 2.0's layout (run hold-01) shows what that cost and where the margin is
needed:

* Hold repair put in 23,730 cells (21.6 % of the placed cells, 1,917 um2, 5.72 mW of the
  workload's 61.79 mW of cell power): 18,735 after the tree, 4,943 on the global routes and 52
  after detailed routing. By path class, 12,103 sit on scan paths (the chain's QN to the next
  flop's SI), 6,539 on flop-to-flop paths with no logic between, 2,087 at macro inputs, 2,031 on
  input port paths and 970 on the rest. By unit, the TLP parser's start finder holds 8,360 of
  them, the capture stage 3,077 and the header log 2,590.
* Before any repair, on the built tree with the 10 ps uncertainty and no margin, few endpoints
  miss hold at FF: 1,122 input port paths (worst −34.2 ps), 1,398 scan paths (worst −15.5 ps), 349
  macro inputs (worst −23.3 ps), 134 flop-to-flop paths (worst −5.4 ps) and 2 others. But 14,813
  of the 17,931 scan paths and 4,111 of the 8,815 flop-to-flop paths lie under 20 ps, so the
  margin bought a cell for most of them. Shift mode gives the same figures: the scan inputs'
  checks are timed in both modes, on the same tree and with the same uncertainty.
* Endpoint by endpoint on the same routed netlist, near the limit (under 30 ps extracted), the
  placement estimate that the repair after the tree reads and the global-route estimate read
  within 2.6 ps of extraction on register paths at the 95th percentile (scan paths 1.9 and 2.3 ps,
  flop-to-flop paths 2.3 and 2.6 ps, other paths 4.0 and 5.0 ps). They read optimistic on the input
  ports (95th percentile 14.1 and 6.6 ps, at most 34.5 and 21.4 ps) and at the macro inputs (27.3
  and 10.6 ps, at most 46.3 and 48.4 ps).

So a margin pays only on the ports and at the macros, and the remainder is repaired where the
wires are known. Release 2.1 repairs hold in three steps, with these margins at the fast corner:

============================  ================================  ==========================================
Path class                    After the tree, on global routes  After detailed routing, on extracted wires
============================  ================================  ==========================================
input ports                   20 ps                             18 ps
macro inputs                  10 ps                             6 ps
register paths (scan,         0 ps                              6 ps
flop to flop, other)
============================  ================================  ==========================================

* Input ports: the minimum input delays are tightened by 20 ps for the repairs after the tree and
  on the global routes, the specification's 10 ps floor at every input port and the global-route
  estimate's 95th percentile of optimism on the port paths, rounded up.
* Macro inputs: the repairs before routing aim 10 ps past the hold uncertainty at the macros'
  inputs, about the global-route estimate's 95th percentile of optimism there (10.6 ps), by a hold
  uncertainty of 20 ps at the 22 macro clock pins, which sets the uncertainty of every check at
  their inputs. Each step clears it after its repair, because sourcing the constraints again does
  not; ``make stage-constraints-check`` fails on any pin uncertainty or tightened input delay left in
  the constraints that a stage writes.
* Register paths: no margin before routing.
* After detailed routing the block is extracted and every endpoint is repaired on the extracted
  wires to 6 ps, and the input ports to 18 ps (their budgets tightened by 12 ps on top of the 6 ps).
  These margins cover the gap between the flow's extraction and sign-off's, which the second trial
  of the plan measured endpoint by endpoint near the limit, in the two-corner session in which the
  repair runs: the flow read hold up to 5.2 ps more than sign-off on register paths (99th
  percentile 2.2 ps) and up to 6.1 ps more on input port paths, and a routed margin of 3 ps left
  1.2 ps at sign-off (run layout-14). A session with the fast corner alone, such as the hold record's,
  reads the ports about 3 ps higher again, because the port budgets then count from another
  reference register. The ports keep their 10 ps floor on the sign-off extraction.
* No repair adds cells at an endpoint that already meets its budget. Left to itself, the router's
  hold repair also buffers endpoints that meet their budget by a little, which added 2,168 cells on
  the global routes in the first trial (run layout-14).
* The constraints that sign-off reads are not changed by any of this: each step puts the sign-off
  budgets back after its repair.

On release 2.1's layout (run layout-14) hold repair put in 5,733 cells, 449 um2 and 1.37 mW of the
workload's cell power: 3,202 after the tree, 582 on the global routes and 1,949 after detailed
routing. By class, 2,734 sit on scan paths, 1,101 on input port paths, 1,046 on flop-to-flop paths,
824 at macro inputs and 28 on the rest. The platform's buffers make up 2,633 of them, those of the
repair after routing and those that the setup repair's own hold pass puts in while the hold buffers
are barred.

Hold cells. The hold repairs before routing insert the kit's hold buffers HB1xp67, HB2xp67,
HB3xp67 and HB4xp67 at LVT, which the platform's dont-use list bars along with every cell of
fractional drive. At FF, with a 20 ps input slew and a 1 fF load, they give 15.5, 23.0, 30.2 and
38.0 ps for 0.058, 0.073, 0.087 and 0.102 um2 (266 to 373 ps per um2), against BUFx2's 14.5 ps for
0.073 um2 (199 ps per um2), and they leak a third to a quarter of BUFx2 (181 to 252 pW at TT
against 671 pW). Each step frees them for its hold repair alone and bars them again before any
other repair, and the repair after detailed routing, which also resizes for setup and slew, keeps
the dont-use list and inserts the platform's buffers. Their weak drive must not reach general logic
or the ports: in the third trial, where the setup repair after the tree could use them, it sized
535 output port buffers, 981 setup buffers, 224 scan enable buffers and 144 input buffers down to
HB1xp67, and the hand-off models let the chip load 535 outputs with 23.04 fF instead of 92.16 fF
(run layout-14). A hold repair may still resize a cell to a hold buffer to slow a path, and each
step lists those cells with its results (47 in release 2.1, 46 of them input port buffers).
``make hold-cell-check`` fails on any other hold buffer outside hold repair and on any that drives
an output port. They are safe as hold cells for these reasons:

* The kit has their LEF, GDS and Liberty at SS, TT and FF, so the flow, the hand-off models and
  sign-off time them at both corners like any other cell.
* They are LVT. The SLVT share of the routed block is set by the setup repair's swaps, and sign-off
  and ``make area-vt-check`` judge it.
* A hold cell drives one short net to one or a few loads, so the weak drive costs little there, and
  sign-off's electrical check judges their slew and load.
* Their pins are reached like other cells': the router leaves no marker, and sign-off's drc and
  lvs and the rule check run on the layout that holds them. Release 2.0 already held 668 of them
  (542 hold cells, and 126 input and setup buffers that its routed repair resized, because that step
  ran without the dont-use list), and it passed sign-off.

Scan order. The chains stay stitched by location as in release 2.0. With no margin on the scan
paths before routing, those that miss hold before repair (1,398, worst −15.5 ps) get hold cells
after the tree, and the routed margin adds cells where extracted hold is under 6 ps. A scan order
that follows the clock arrivals could save part of those at most.

Every input port must meet hold at the fast corner by at least 10 ps on the sign-off extraction,
because the chip times the block from its Liberty model and a flat check at the top can read a
few picoseconds worse. A port path gets no reconvergence credit for the clock tree that it shares
with the register that its budget counts from, so the 5 % early and late derate on about 150 ps of
tree costs every input about 15 ps at FF, and the estimates read the port paths optimistic, as the
record shows.

Routing layers and cells
------------------------

Signals route on M2 to M7, with M1 holding the cell pins and rails, and M8 and M9 carry the power
grid only. SLVT cells are held to 35 % of all cells, and LVT is used freely.

Power grid
==========

The grid is built from these layers. Every strap, and every via stack that passes M6 and M7, is
placed between reserved tracks. The grid builder draws the rails, the M5 straps, the M8 and M9
mesh and the macro grid (``flow/pdn.tcl``). The M6 and M7 straps and their V5, V6 and V7 cuts
follow in ``flow/post_pdn.tcl`` as plain database edits, because the grid builder has no via for a
0.032 um strap and cannot draw the staggered cut patterns below.

=========  ===========  ===========  ==================================================
Layer      Width (um)   Pitch (um)   Use
=========  ===========  ===========  ==================================================
M1, M2     0.018        0.54         rails along the cell rows
M5         0.216        2.7          VDD and VSS straps, which also take the macros'
                                     M4 supply pins
M6, M7     0.032        5.12         VDD and VSS straps in groups of three, on the
                                     three free tracks between two reserved ones
M8, M9     1.6          6.0          mesh that carries the block's supply pins
=========  ===========  ===========  ==================================================

Each pitch is that of one net, with VDD and VSS straps or groups half a pitch apart. There are 116
groups on M6 and 73 on M7, 347 and 218 straps (the lowest VSS group on M6 and the leftmost on M7
have two, see below). The M5 pitch was 1.35 um in release 1.1. Release 2.0 takes every other strap
away, because the straps and their via stacks down to the rails crowded M3 and M4 on the smaller
outline (global-route overflow 1,382 tracks against 51), and the drop at the workload stays at
1.37 % (run layout-12).

Why the M6 and M7 straps are 0.032 um
-------------------------------------

The kit's technology LEF allows only the widths 0.032, 0.16, 0.288, 0.416 and 0.544 um on M6 and
M7 (its width table), and its spacing table asks 0.072 um beside any shape wider than 0.033 um,
where a minimum-width wire needs 0.032 um. Two reserved tracks are 0.256 um apart, so a strap
between them that kept 0.072 um to a minimum-width wire on each could be at most 0.256 - 0.032 -
2 × 0.072 = 0.080 um wide, and no legal width lies between 0.032 and that. Only minimum-width
straps leave the reserved tracks on both sides usable by a chip wire. The kit's DRC deck has no
such width-dependent spacing rule on M6 and M7, but the chip's router works from the technology
LEF, so the LEF's rule is the one that decides whether a chip wire fits.

Release 1.0 filled each group's three tracks with one 0.16 um strap. The reserved tracks on both
sides of such a strap were closed to the chip, 242 of the 1,225 reserved M6 tracks and 152 of the
772 on M7. Release 1.1 redrew them as three 0.032 um straps by a metal-only ECO on release 1.0's
routed database, and release 2.0's grid script draws that plan from the start. On release 1.1's
netlist and outline the script's grid equals the ECO's on M5 to M8 and V5 to V7, shape for shape
(run layout-10).

The cut arrays keep the kit's cut spacing, which the DRC deck counts corner to corner. V6 already
needed a wider cut pitch than the grid builder's default in release 1.0.

=====  ==============  ==================  =========  =========  ======================================
Cut    Cut (um)        Spacing (um),       Cuts per   Cuts per   Pattern since release 1.1
                       LEF and deck        crossing,  crossing,
                                           1.0        1.1, 2.0
=====  ==============  ==================  =========  =========  ======================================
V5     0.024 × 0.032   0.034 and 0.033     6          8          three cuts 0.076 um apart on each outer
                                                                 strap, two on the middle one, shifted
                                                                 by 0.038 um (0.035 um apart diagonally)
V6     0.032 × 0.032   0.034 and 0.045     4          5          the corners and the centre of the
                                                                 3 × 3 crossing (0.045 um diagonally)
V7     0.032 × 0.032   0.046 and 0.045     42         34         0.132 um pitch along each strap inside
                                                                 the 1.6 um M8 strap, the middle strap
                                                                 shifted by 0.066 um (0.047 um
                                                                 diagonally)
=====  ==============  ==================  =========  =========  ======================================

A cut goes in only where both landings of its via lie inside straps of its net. Groups at the
grid's edges lie partly beyond the ends of the straps that they cross, and there a via's landing
would stand out of a strap's end as a bend or a short piece of metal, which the deck forbids. In
release 2.0 that leaves out 246 V5, 448 V6 and 550 V7 cuts along the edges, and the lowest VSS
strap on M6 and the leftmost on M7, which would get no cut at all, are not drawn. The grid has
63,786 V5, 20,722 V6 and 122,326 V7 cuts at 8,004, 4,234 and 3,614 crossings. The M5 and M8 straps
are drawn out to the outermost M6 and M7 groups of their net, so that no crossing at the grid's
edge is lost.

The thin straps carry 60 % of the metal of release 1.0's, but the current runs along them only
between crossings about 2.7 um (M5) and 6.0 um (M8) apart. On release 1.1 the drop barely moved
with them: 7.29 mV on VDD against 7.14 mV, and 6.98 mV on VSS against 7.21 mV, in the sign-off
analysis of the workload run.

History of the grid
-------------------

The first routed block had 0.032 um straps on M6 and M7 with an M8 mesh 21.6 um apart, and the
static IR review of that block (run layout-05) found 216 mV (30.9 %) of drop on VDD, because the
current ran along the thin M6 and M7 straps to the sparse M8 straps. The grid was then rebuilt with
the dense M8 and M9 mesh and 0.16 um M6 and M7 straps, first with M5 straps every 2.7 um (run
layout-06, worst VDD 36 mV or 5.15 % in the project's own review) and then every 1.35 um (run
layout-07), because the worst drops were left at dense XOR clusters of the CRC trees, whose current
ran along the thin M1 and M2 rails to the M5 straps. The project's own review of layout-07 reads
27.2 mV (3.89 %) on VDD and 26.8 mV (3.83 %) on VSS. With the M8 straps 6.0 um apart, the M6 and M7
straps carry current only over short distances, so the release 1.1 ECO could go back to minimum
width there. Release 2.0 went back to M5 straps every 2.7 um. The project's review had driven the
denser straps, but it runs at the timer's default activity, which is no case that the block meets,
while the sign-off command's figure at the workload's activity stays at 1.37 % with them and the
routing gains a quarter of M3 (run layout-12).

Static drop
-----------

Static IR drop must stay within 3 % on each rail (21 mV at the nominal 0.7 V). The sign-off
command judges it at the typical corner and feeds each rail over all of the block's M9 straps.
Cell power comes from the activity of the bench's workload run, the sustained run that measures
the stated throughput and gives the activity for power. Each macro adds 3 mW, 42 mW for the 14, to the 62 mW that the macros'
abstract Liberty views give, so the macros draw 104 mW in every run. This is the block's own
share, and the drop in the chip's grid above M9 comes on top of it. The macro figures rest on
abstract, typical-only models, so every power and IR figure below is an estimate.

The workload run also holds reset, the register set-up over the ring and the slower cases after
its stream, so its average over all 5,868 ns understates the block at full rate. The stream
sends 1,024 payload flits back to back. The west input then has a valid 512-bit beat in every
core cycle from 111 ns to 4,207 ns of the run, and ``sw_data`` forwards one in every cycle from
128 ns to 4,224 ns. A beat in every cycle is the PHY's full rate. The payload is random, and
49.9 % of the bits of ``phy_rx_data`` change from one valid beat to the next, as do 49.9 % of the
bits of ``sw_data``. The capture copies, the flit CRC trees and the data buffer take every beat,
so their activity rises and falls with that of the data. Random data is heavy but not the worst
pattern, because a payload that alternates between complements would change every bit. No run of
the bench has such a payload. The stream carries bulk transfers:

===============================  ===================================================
Workload stream                  Figure
===============================  ===================================================
TLPs                             902: MWr 56 %, CplD 34 %, MRd 6 %, MsgD 4 %
Payload per TLP with data        67 DW on average, 1 to 128 DW
TLP bytes of the flits           94 % payload, 5.5 % header, 0.5 % digest
Flits that carry payload         1,024 of 1,024, all forwarded on ``sw_data``
Descriptors                      0.22 per cycle
===============================  ===================================================

The sign-off configuration for IR (``signoff/rxc_busy.toml``) therefore counts the workload's
activity from 150 ns to 4,150 ns only, 4,000 cycles that lie inside the stream at both ports. The
window must move with the stream if the bench's start-up or the case files change.

No other run of the bench holds the 512-bit paths at full rate for as long. The table gives each
run's longest stretch of back-to-back west beats and its toggle rates between valid beats, as
``scripts/workload_activity.py`` reads them from the case files. The script counts the bench's
waits for quiet outputs and for ring answers as no cycles, so the other runs' bursts can only be
shorter than shown.

=========  ===============  ===================  ===================  ==================
Run        Longest west     ``phy_rx_data``      ``sw_data``          Descriptors per
           burst (cycles)   toggle (%)           toggle (%)           payload flit
=========  ===============  ===================  ===================  ==================
workload   4,096            49.5                 49.6                 1.16
stalls     1,200            43.9                 49.4                 2.08
ringreset  880              50.0                 50.0                 4.76
replay     640              26.4                 22.1                 1.22
credits    600              48.9                 49.6                 3.84
errors     264              32.9                 38.8                 4.26
resets     120              46.0                 47.1                 4.18
small      88               47.4                 48.3                 12.63
ring       0                none                 none                 none
=========  ===============  ===================  ===================  ==================

The header path is busiest with small TLPs, not with the workload. The ringreset run fills its
880-cycle burst at full west rate with TLPs of 1 to 32 DW, 1,048 of them, more than ``sw_hdr``
can carry at one per cycle, where the workload's stream has 902 in 4,096 cycles. The sign-off
command's power check over that burst (130 ns to 990 ns of the ringreset run) reads 197.6 mW,
about 5 mW or 2.5 % more than the workload's window. That burst lasts 880 cycles and is not
sustained, so the workload's window stays the case for IR. Its worst drop is no higher anyway,
because the drop is set at the macros. The stalls run's burst (160 ns to 1,340 ns) read 181.7 mW
on release 1.0. The ringreset burst was measured on release 1.0's layout before its hold ECO (run
ir-01), and release 1.1's rows are from its layout after the strap ECO (runs signoff-05 and
ir-02):

=====================================  ==========  ==========  ===========  ===========
Activity                               Power       Cells       VDD drop     VSS drop
=====================================  ==========  ==========  ===========  ===========
release 2.0, whole run                 165.5 mW    61.8 mW     9.56 mV      9.39 mV
                                                               (1.37 %)     (1.34 %)
release 2.0, window                    176.8 mW    72.9 mW     9.59 mV      9.43 mV
                                                               (1.37 %)     (1.35 %)
release 1.1, whole run                 179.6 mW    75.7 mW     7.29 mV      6.98 mV
                                                               (1.04 %)     (1.00 %)
release 1.1, window                    192.7 mW    88.5 mW     7.33 mV      7.01 mV
                                                               (1.05 %)     (1.00 %)
ringreset, burst (130 to 990 ns),      197.6 mW    93.4 mW     7.17 mV      7.25 mV
release 1.0                                                    (1.02 %)     (1.04 %)
=====================================  ==========  ==========  ===========  ===========

The release 2.0 rows are run signoff-06 and the busiest-window run of the release build (run
release-2.0). The worst drop on both rails lies at the pins of the data buffer's macros, whose power hardly
depends on the activity, so 18 % more cell power in the window moves the worst drop by less than
1 %. Release 2.0's drop is higher than release 1.1's although the block draws less, because its M5
straps are twice as far apart (section Power grid). Glitch power is not counted, because the
activity comes from a simulation without cell delays.

The project's own review (``make ir-review``) runs the same kind of analysis with its default
supply sources on the top metal, and takes every cell's activity from the timer's default
propagation, which is far busier than the workload. On release 2.0 it reads 57.8 mV (8.26 %) on VDD
and 60.1 mV (8.59 %) on VSS at 452 mW of total power (run layout-13), on the layout of release 1.1
25.9 mV (3.70 %) and 25.8 mV (3.69 %), and on release 1.0's 26.2 mV (3.75 %) and 27.5 mV (3.92 %)
(run eco-01). It gives no verdict and serves to find hot spots, such as the CRC clusters above.

Manufacturability rules
=======================

The switch's yield rules are applied by script to the installed kit, and they only tighten it.

* Clock trunks, meaning everything above the last buffer before the flops, route on M6 and M7
  only.
* Every flop, mux and cell with five or more pins gets one placement site of padding on each
  side.
* Every fourth M6 and M7 track is reserved for the chip's routes across the block and carries no
  block shape.

A rule check script on the routed block measures three quantities, and each must be zero:

* trunk wire off M6 and M7 beyond pin access
* padding violations
* block shapes on reserved tracks

Release 2.2 ECO
===============

Release 2.2 is release 2.1's routed block with a functional ECO. The bench run ``meets`` found two
places where release 2.1's RTL applies a register change later than the interface allows, and the
SRAM inputs needed a slew repair (section Macro input slew). Both changes go onto release 2.1's
routed database, so that its placement, clock tree, routes, pins and outline stay, and the chip's
floorplan takes release 2.2 in place of release 2.1 unchanged. Release 2.1's RTL and flow scripts
stay as they are, and ``make layout`` still rebuilds its database exactly.

The ECO runs from commit 79fbf71, where its files sit at the paths named below; the tree keeps
them in ``eco/release-2.2/`` (``eco/README.rst``). The RTL change is the patch ``eco/rtl.patch``,
which ``make eco-rtl`` applies to a copy of the RTL:

* ECRC Check Enable reaches the parser's decode through two flops. The parser decodes a TLP's
  start two cycles after its slot serves it, and the TLP checks read the enable as it stood when
  the start was served (section TLP checks). Release 2.1 read the enable at the decode, so an
  enable written in the first two cycles after the serve changed the checked flag of a TLP that
  was already open.
* The header log's room register keeps the room for Multiple Header Recording Enable set. With
  the enable clear the room is 1 if the staging queue and the log RAM are both empty at the start
  of the cycle, else 0, and that is formed in the cycle from the counts. Release 2.1 registered
  the room with the enable of the cycle before, so a write that cleared or set the enable took
  effect one cycle late, against the register rule that a change applies from the cycle after the
  write (interface, Registers).

The ECO stage (``make eco``) works on release 2.1's ``6_final.odb`` in one router session:

#. Filler cells are taken out, the block is extracted, and every net whose worst macro input is
   over 200 ps at either corner is repaired while every other net is held. The repair aims the
   inputs of blocks at 60 % of their limit. Given the limit in every stage from placement on, the
   flow placed 1,505 more cells than release 2.1 (run layout-15), so only the nets near the limit
   are opened to it here.
#. The netlist edit of ``eco/functional.tcl``. Two scan flops beside the enable flop hold the
   enable's history. They take the clock leaf of ``u_classifier.cor_status_q[1]``, the nearest flop
   on an ungated ``core_clk`` leaf, and join its scan chain ahead of it. The room flops' next state
   sees the enable tied high, and seven gates form the room in the cycle. Every cell and net that
   the edit touches is checked against release 2.1's before it is changed.
#. The new cells are legalized with the padding of the manufacturability rules and the changed
   nets are routed.
#. The routed repair of the flow's detailed routing step runs on extracted wires, with the same
   views. It repairs hold, and because its own extraction, which prices coupling, found three pins
   over a limit, it also repaired every net over its aim: 429 buffers on 428 nets, and 7 more in a
   second round, all of them in the fan-in of macro inputs that met the limit (run eco-02). The
   ECO's placed cells stay within its target with them.
#. Fillers go back, and the flow's final report and GDS merge run in a flow variant of their own.

Sign-off of release 2.2 is ``signoff/rxc.toml``. Its design is the patched RTL, ``files.synth`` is
the patched RTL's synthesis, which the equivalence check compares with the routed netlist, and its
``[frozen]`` table starts from release 2.1's routed DEF and keeps the ports, pins, pin order,
outline and clock tree, the two new flops aside. Its own targets are the ECO's cost: at most 1 %
more placed cells than release 2.1's 91,691, that is 92,607, no cell of release 2.1 removed, and at
most the cells moved and nets rerouted that run eco-02 recorded. Release 2.1's goals for cell power
and die area stay. The bench runs on the patched RTL (``make bench``), since release 2.1's RTL fails
run ``meets``.

Release 3.0: the 1.1 GHz grade
==============================

Release 3.0 is a faster grade of the same block: the core clock at 909 ps (1.1 GHz) at SS 0.63 V
100 C in the functional mode, with every other clock, mode, uncertainty and port budget as in the
rest of this specification, on release 2.2's outline, pins, pin order and reserved tracks, so that
a release 3.0 copy takes a release 2.2 copy's place in the chip's floorplan. One routed layout is
signed off at both grades: ``signoff/rxc_fast.toml`` at 909 ps and ``signoff/rxc.toml`` at 1.0 ns.
The flow builds the layout at 909 ps; the 1.0 ns sign-off reads the same layout, on which every
core-clock path has 91 ps more.

Where the baseline misses, and what the flow alone gives
--------------------------------------------------------

Run speed-01 timed release 2.2's routed block at 909 ps: −71.8 ps at SS, 548 failing endpoints.
That block was synthesized, placed, repaired and routed for 1.0 ns, so it says what the logic needs
at 909 ps only where the flow had nothing left to give. Run speed-02 therefore built release 2.2's
RTL once more with the flow as it stands, with the core clock at 909 ps in synthesis and every
layout stage and nothing else changed (a trial on a scratch copy, not committed):

.. list-table:: Release 2.2's RTL built at 909 ps by the unchanged flow (run speed-02)
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Source
   * - synthesis, ideal clocks, wires by fan-out
     - −125.3 (``u_credit.request_class`` to ``available_data``)
     -
     - synthesis report
   * - placed, before timing repair
     - −78.7, 443 endpoints, TNS −11.84 ns
     - −14.5
     - flow's placed report
   * - after the tree and its repair
     - +1.3
     - +0.2
     - flow's tree report
   * - global routes
     - +7.4
     - +0.3
     - flow's global route report
   * - routed, flow's extraction
     - +6.8
     - +6.1
     - flow's final report
   * - routed, sign-off's extraction
     - +11.3
     - +4.2
     - ``signoff run ... --only slack,electrical``

On sign-off's extraction the routed trial meets setup at SS by 11.3 ps and hold by 4.2 ps, and
its only electrical faults are 43 SRAM inputs over the 217 ps limit at SS (up to 296.8 ps, on the
data buffer's read address and header queue bank 0's write data), since this flow does not yet
read the limit. It has 92,797 cells without fillers and taps, 11,520 of them SLVT (12.4 %), and
0 router markers. The flow's repair at 909 ps closes most of what speed-01 found: the open TLP's
ECRC compare, the parser's adders, the descriptor path to header queue bank 0 and the header log's
staging gates are no longer near the limit. Its thinnest classes on the routed trial, on the flow's
extraction (``scripts/path_classes.tcl`` and ``scripts/path_classes.py``), are:

.. list-table:: Endpoints under 40 ps on the routed trial at SS (run speed-02)
   :header-rows: 1

   * - From, to
     - Endpoints
     - Worst (ps)
     - Gates (median)
   * - south inputs ``dl_tx_next_seq``, ``dl_tx_ackd_seq`` to the Ack/Nak unit
     - 20
     - +10.6
     - 4
   * - credit check to its counters (``request_class`` to ``available_*``)
     - 73
     - +11.3
     - 35
   * - start finder stage 8 to the ECRC's term register (``s8`` to ``t1``)
     - 32
     - +16.2
     - 21
   * - start finder stage pairs (``s5`` to ``s6``, ``s6`` to ``s7``, ``s7`` to ``s8``)
     - 95
     - +20.9
     - 21
   * - credit check to the parser's descriptor words
     - 5
     - +30.7
     - 32
   * - ``dl_link_up`` to capture
     - 1
     - +32.2
     - 4
   * - ECRC marks to the ECRC result (``ec_digest`` to ``ecrc_bad``)
     - 1
     - +34.0
     - 25

A margin of 10 to 20 ps on a trial that has not been signed off is too thin for a release: the
sign-off extraction, the seed and the macro input repair each move the worst path by several
picoseconds. The two deep classes get RTL changes, and the rest is left to the flow with the
figures above.

Changes by class
----------------

Every RTL change below is a rewrite of combinational logic between the same registers, equal to
release 2.2's RTL at every register and port in every cycle. The equivalence checker proves each changed unit
against release 2.2's RTL of that unit, so no latency moves and nothing the interface specifies
at the ports can move: the Ack/Nak schedule (5 edges), the cycle in which a ring write applies and
a read samples, the cycle in which ECRC Check Enable is read for a TLP, and the rule that an ECRC
result never comes before its descriptor all stay as release 2.2's.

.. list-table:: Changes for the 1.1 GHz grade
   :header-rows: 1
   :widths: 18 30 14 22 16

   * - Class (speed-01; speed-02 routed)
     - Change
     - Expected gain
     - Cells, area, power
     - Latency
   * - credit decisions (272 endpoints, −47.1 ps; +11.3 ps)
     - RTL, ``rxc_credit``: each slot's fit is formed for each of its eight subsets of earlier
       same-class slots at once, as a header compare and a data compare of that subset's sum
       against the class's credits, and the grants then pass down the four slots as one-bit
       selects. The counters' new values are selected from the granted subset's sum in the same
       way. The serial chain of four 12-bit compares leaves the path.
     - 150 to 250 ps on the 272 endpoints (from about 35 gates to about 20)
     - 32 data and 32 header compares in place of four of each: about 1,000 cells, 150 um² (1.1 %
       of the scan netlist); under 0.5 mW
     - none
   * - start finder stages and ECRC terms (131, −62.1 ps; +16.2 ps)
     - RTL, ``rxc_tlp_parser_chain`` and ``rxc_ecrc``: a stage's CRC register after its three DWs is
       formed in closed form. The CRC is linear, so the register moved over the stage, the three
       DWs' data terms and the register restarted at all ones ahead of each start are separate
       XOR trees, selected by the stage's last start; the compares of the stage's DWs read the
       register ahead of each DW formed the same way. The three steps in series leave the path.
     - 100 to 200 ps on the 131 endpoints (from about 21 XOR levels to about 12 on the carried
       register)
     - the data terms grow with the closed form: taken only if synthesis shows the gain for at
       most 250 um² more, measured before freeze
     - none
   * - ECRC results in TLP order (4, −71.8 ps; +34.0 ps)
     - Flow: synthesis and repair at 909 ps. The path is the rank of each digest over the marks of
       the beat (``ec_open`` and ``ec_digest`` to ``ecrc_bad``), not the compare, which a register
       already splits. A two-cycle form would move the ECRC result from *R* + 7 to *R* + 8, so it is
       not taken while the class meets
     - measured, −71.8 to +34.0 ps
     - none beyond synthesis
     - none
   * - parser's adders, front to back and to the credit check (73, −36.2 ps; over +40 ps)
     - Flow: synthesis at 909 ps chooses the adders' form, and the repair sizes them
     - measured, −78.7 ps placed before repair to over +40 ps routed
     - none beyond synthesis
     - none
   * - descriptor into header queue bank 0 (13 macro inputs, −31.6 ps; over +40 ps)
     - Floorplan unchanged; the flow places and buffers the path at 909 ps
     - measured
     - none
     - none
   * - header log's staging gate enables (4, −50.0 ps; over +40 ps)
     - Flow: synthesis at 909 ps; the gates stay where the tree builder puts them
     - measured
     - none
     - none
   * - south inputs (20, −15.0 ps; +10.6 ps)
     - Flow: the hold repairs at 909 ps. Their cells set this class, not the logic, and the
       changes tried on it changed no cell (run speed-03), so it is left to sign-off's figure. The
       ports keep their 10 ps hold floor at FF
     - measured, −15.0 ps to a positive slack at sign-off
     - no cell beyond hold repair
     - none

Both RTL changes and the flow's own Vt choice stay within these budgets:

* **Area.** The scan netlist at the RTL freeze of release 3.0 is reported against 45 % of the
  fixed outline (13,163 um²) and must stay within the specification's 13,710 um² (section Cells
  and area). Release 2.2's frozen netlist took 13,137 um², which leaves 573 um² for the two RTL
  changes together.
* **SLVT.** The specification allows 35 % of the cells. At TT, where the workload's power is
  judged, an SLVT cell of the kit leaks about 7.4 nW on average in the routed trial and an LVT
  cell about 0.8 nW (the kit's TT views, over the cells of run speed-02), so the trial's 11,520
  SLVT cells leak 0.085 mW and its 81,277 LVT cells 0.066 mW, under 0.3 % of its cell power; at SS
  and 100 C leakage is about seven times that. Leakage does not bind the share, but an SLVT cell
  is faster at the same drive, so the repair chooses it where a path fails, and each one is a
  cell whose hold at FF gets shorter. The plan's budget is 20 % of the routed cells, well inside
  the specification's cap, and the flow's Vt choice is the repair's alone: SLVT only where the
  repair sizes a cell for setup. The tree's buffers and the hold repair's own cells are LVT, but a
  later setup repair may resize a hold cell (13 hold cells of release 3.0's layout are SLVT
  buffers).
* **Power.** Cell power over the workload at TT is at most 65.5 mW at 909 ps and 59.5 mW at 1.0 ns
  (release 2.1's goals, scaled by the clock rate for the grade). Release 2.2's block drew 63.0 mW
  at 909 ps (run speed-01).
* **Hold.** Every new path keeps its registers, so no path loses a stage. SLVT swaps and faster
  logic shorten early paths at FF; the flow's hold repair runs after the tree, on the global
  routes and on extracted wires after detailed routing at FF, as in release 2.1, within the 11,865
  hold cells of release 2.1's target.

Layout
------

The outline, the pin file, the pins and pin order of the abstract, the macro placement, the power
grid and every fourth M6 and M7 track stay release 2.2's. The flow changes only in the period it
builds at and in these steps:

* **SRAM input slew.** The limit of 217 ps (section Macro input slew) is designed into the flow
  without the repair's own aim. Two stages of their own read the views that carry the limit, and
  each opens to the repair only the macro nets whose worst input is over its threshold, with every
  other net held: after placement, on the placement estimate, every net over 170 ps, and after
  detailed routing, on extracted wires, every net over 200 ps, whose changed nets are then routed
  again. No other step reads the limit, so a net that meets it gets no buffer for slew. On release
  2.2's RTL the placed stage took 92 nets with 131 cells, and the routed stage 64 more nets of
  header queue write data, which routing made slower than the placement estimate, with 64 cells
  (runs speed-02 and speed-03).
* **Vt.** The repair may use SLVT within the budget above, and ``make area-vt-check`` holds the
  routed block to it.
* **Clock tree.** As release 2.2's: trunks on M6 and M7, a skew bound of 40 ps, the macro clock
  pins on leaf buffers of their own. The register crossing's toggle lands on the new tree with an
  offset that is measured on the routed block and given, with the landing cycles at both periods,
  in the integration notes.

Each idea is judged at placement (setup at SS within about 5 % of 909 ps before the tree, by
``scripts/path_classes.tcl``) and on the global routes (no overflow) before detailed routing, and
each run that decides something gets a record (runs speed-02 and on).

Result
------

With both rewrites, release 3.0's RTL meets 909 ps at SS on the placement estimate before any
repair (+17.5 ps, against −78.7 ps for release 2.2's RTL), and the routed block signs off at both
grades (run signoff-09): setup +4.8 ps at 909 ps and +95.8 ps at 1.0 ns at SS, hold +3.6 ps at FF,
cell power 64.3 mW at 909 ps and 58.8 mW at 1.0 ns, no SRAM input over 217 ps, 94,109 placed cells
with 7.21 % SLVT. The scan netlist at freeze takes 13,430.5 um², 45.49 % of the fixed outline (run
synth-02). The worst path at both periods is a south input, whose hold cells take the cycle (design
review, row 84); every register path has over 30 ps on the flow's extraction (run speed-04).

Replay protocol model
=====================

Two small models in Murphi check the flit replay rules of sections Flit verdict and Link state
with the Rumur model checker. ``make model`` runs both and their variants. It is not part of CI.

The messages model (``replay_messages.m``) has a transmitter with its replay buffer, a link that
can lose or corrupt flits and Ack/Nak carriers, and this receiver's verdict rules. It checks that
every flit is delivered to the switch core once and in order, that no flit leaves the replay buffer
before the switch core has it, that no flit is discarded without a Nak being owed, and that from
every reachable state some continuation delivers and acknowledges every flit (AG EF). The
pipeline model (``replay_pipeline.m``) follows this block cycle by cycle from capture to the
Ack/Nak flops. It checks that the parser's carry and checkpoint match the accepted flits, that
data buffer slots are neither leaked nor shared, that a flit is Naked for lack of a slot only when
no slot is free, that the flit check takes its own flit's slot, that the sequence compare never
reads a stale expected number, and the numbers on the Acks and Naks.

Sizes and results
-----------------

The messages model works at modulus 7 (standing for 1023) with a partner window of 3 flits
(standing for 511), 3 flits and 3 Ack/Nak carriers in flight, and a run of 12 payloads, which is
one wrap of the sequence space. The pipeline model works at modulus 3 with 2 data buffer slots
and a carry counter modulo 4. The variants move the verdict, the parser's carry read and the copy
of the expected number to other edges. The figures come from one run of ``make model``. The
seconds are verifier time only, without the few seconds of compiling each verifier.

.. list-table::
   :header-rows: 1
   :widths: 38 10 32 12 8

   * - Run
     - Expected
     - Result
     - States
     - s
   * - messages model
     - pass
     - pass, liveness proved, 3 covers hit
     - 593,546
     - 5.3
   * - pipeline model, verdict at edge 3
     - pass
     - pass, 6 covers hit
     - 25,970
     - 0.1
   * - verdict at edge 4
     - pass
     - pass
     - 54,674
     - 0.2
   * - verdict at edge 5
     - fail
     - checkpoint differs from the accepted flits
     - 361
     - 0.0
   * - verdict at edge 5, expected number bypassed
     - fail
     - checkpoint differs from the accepted flits
     - 361
     - 0.0
   * - verdict and parser at edge 5
     - fail
     - verdict read a stale expected number
     - 1,621
     - 0.0
   * - verdict and parser at edge 5, bypassed
     - pass
     - pass
     - 125,234
     - 0.3
   * - parser at edge 3, verdict at edge 3
     - pass
     - pass
     - 24,434
     - 0.1
   * - parser at edge 3, verdict at edge 4
     - fail
     - checkpoint differs from the accepted flits
     - 170
     - 0.0
   * - expected number copied at edge 1, verdict at edge 3
     - pass
     - pass
     - 25,970
     - 0.1
   * - expected number copied at edge 1, verdict at edge 4
     - fail
     - verdict read a stale expected number
     - 777
     - 0.0
   * - messages model, partner window of 4
     - fail
     - old flit taken for an ahead flit
     - 2,009
     - 0.0

Each property, assertion and cover was seen to fail on a mutant of the models. The 29 mutants
run with ``make -C formal mutants``, and each ends with its expected message. One mutant, in
which an accepted flit does not clear Nak pending, survived at first, and the pipeline model got
an invariant that compares Nak pending with the Naks sent since the last accepted flit. Larger
single runs (the messages model at modulus 9 with a window of 4, and the pipeline model at
modulus 5 with 3 slots) also passed, but ``make model`` does not repeat them.

Findings
--------

1. Acking duplicates keeps the protocol alive. When duplicates are Naked (design review,
   finding 7), the messages model reaches a state from which no flit is ever acknowledged again.
2. The split at 512 is exact for a partner that keeps at most 511 flits unacknowledged. With one
   more, the replay of the oldest flit is taken for an ahead flit.
3. If the transmit side keeps only the newest unsent Ack/Nak, a duplicate's Ack(prev(*E*)) can
   replace an unsent Nak(prev(*E*)) of the same number. Recovery then waits for the partner's
   replay timer. Liveness still holds. This was found by a probe assertion that is not in the
   committed model.
4. One checkpoint is enough only if the parser reads its carry for the next flit's beat 0 no
   earlier than the edge at which the verdict is applied. A verdict registered at edge *V* is
   applied at edge *V* + 1. With the carry read four edges after capture, verdicts at edges 3
   and 4 work and edge 5 fails.
5. The expected number needs no bypass while the compare takes it at edge 2 of its flit and the
   Ack/Nak unit updates it no later than edge 5 of the flit before. A compare at edge 1 already
   fails with a verdict at edge 4.
6. The flit check must copy the data buffer's slot allocation at edge 1 of its flit, or at edge 2
   at the latest. At edge 3 it takes the next flit's slot.
7. The RTL agrees with the pipeline model's timing, as read. The flit check copies the
   allocation at edge 1 and compares at edge 2, the Ack/Nak unit updates *E* and *NP* at edge 4,
   every flit takes a slot at beat 0, and the parser's start finder reads its carry for beat 0
   four edges after capture. The models' counterexamples are also driven at the pins in the
   top-level bench (runs replay, workload and stalls), and those runs pass on the RTL.

Decisions taken from the models
-------------------------------

* Every flit takes a data buffer slot at its beat 0, and only a payload flit with *S* = *E*
  becomes bad for lack of a slot. A freed slot can be given to a flit from the next edge on.
* The flit check copies ``buf_alloc_ok`` and ``buf_alloc_slot`` at edge 1 of its flit.
* The Ack/Nak unit updates *E* and *NP* at edge 4, and the sequence compare takes *E* at edge 2.
  The Ack/Nak schedule takes its number from the Ack/Nak unit's *E* at edge 4.
* The parser reads its carry for a flit's beat 0 no earlier than four edges after that beat is
  captured. A restore on the same edge comes first, so the flit then starts from the checkpoint.
* A verdict later than edge 4 would need a bypass of *E* into the compare and either a second
  checkpoint or a parser one edge later.
* The link partner keeps at most 511 flits unacknowledged, replays from its oldest unacknowledged
  flit after a Nak or a replay timer expiry, and treats an Ack or Nak of *N* as acknowledging
  every flit up to *N*.
* The transmit side should not let an Ack replace an unsent Nak of the same sequence number
  (interface, South).

What the models leave out
-------------------------

The messages model leaves out IDLE and NOP flits (apart from an idle flit after the last
payload), treats the DLPE rules like a CRC failure, and has no ``dl_ackd_*``, no transmit window
check of its own, no ``link_start`` or link down, no credits, no TLP content and no timing. The
replay timer may expire at any moment while flits are unacknowledged. The link neither reorders
nor duplicates flits, and there is no selective Nak. A flit without a free slot is simply Naked.

The pipeline model reduces the parser to its carry read at beat 0, without per-beat progress or
the per-flit records, and lets the east port free any one kept slot per edge. It leaves out
framing, the DLPE rules, the partner's Ack/Nak field, ``link_start`` and reset. It checks only
part of the Ack/Nak rule (the number carried, and Nak pending against the Naks sent), and the
full rule only in the messages model, in separate code. Its claims about the parser hold for a
parser whose state depends on earlier flits only through the carry read at beat 0. That matches
the RTL, where only the start finder works ahead of the verdict. The committed sizes are the
smallest at which the checked cases collide.
