=============
rxc interface
=============

These are the ports and registers of ``rxc_top`` as the chip and the testbench see them. Rules
that belong to the block's function (the flit verdict, TLP checks, credits and error handling)
are in the specification (rxc flit-mode receive checker), and this document points to its
sections.

Conventions
===========

Core clock cycles are 1 ns (909 ps in the 1.1 GHz speed grade), and edges are counted on rising
edges of ``core_clk``. Byte *k* of a
beat is ``phy_rx_data[8k+7:8k]``, and the same holds for ``sw_data``. DW *j* of a beat is bytes
4 *j* to 4 *j* + 3. As a 32-bit value its first byte is the most significant, as in PCIe, so DW
*j* of beat ``d`` is ``{d[32j+7:32j], d[32j+15:32j+8], d[32j+23:32j+16], d[32j+31:32j+24]}``.

Ports
=====

West edge (core clock)
----------------------

=======================  ===  =====  ===========================================================
Port                     Dir  Width  Meaning
=======================  ===  =====  ===========================================================
``phy_rx_data``          in   512    beat data
``phy_rx_valid``         in   1      beat valid
``phy_rx_sof``           in   1      first beat of a flit
``phy_rx_fec_uncorr``    in   1      FEC could not correct this flit, read with beat 3
=======================  ===  =====  ===========================================================

South edge (core clock)
-----------------------

=======================  ===  =====  ===========================================================
Port                     Dir  Width  Meaning
=======================  ===  =====  ===========================================================
``dl_link_up``           in   1      data link up, synchronous to the core clock
``dl_tx_next_seq``       in   10     sequence number the transmit side sends next
``dl_tx_ackd_seq``       in   10     last sequence number the link partner acknowledged
``dl_acknak_valid``      out  1      one-cycle pulse, schedule an Ack or Nak
``dl_acknak_nak``        out  1      1 Nak, 0 Ack
``dl_acknak_seq``        out  10     sequence number the Ack or Nak carries
``dl_ackd_valid``        out  1      one-cycle pulse, the partner's Ack or Nak from a flit's DLP
``dl_ackd_nak``          out  1      1 the partner sent a Nak
``dl_ackd_seq``          out  10     the partner's Ack/Nak sequence number
``dl_fc_valid``          out  1      one-cycle pulse, credit update for one class of one VC
``dl_fc_vc``             out  1      VC of the update
``dl_fc_type``           out  2      00 P, 01 NP, 10 CPL
``dl_fc_hdr``            out  8      header credits allocated, modulo 256
``dl_fc_data``           out  12     data credits allocated, modulo 4096
=======================  ===  =====  ===========================================================

East edge (core clock)
----------------------

========================  ===  =====  ==========================================================
Port                      Dir  Width  Meaning
========================  ===  =====  ==========================================================
``sw_data``               out  512    forwarded flit beat, all 64 bytes as received
``sw_data_valid``         out  1      ``sw_data`` transfers in this cycle
``sw_data_sof``           out  1      first beat of a forwarded flit
``sw_data_ready``         in   1      ``sw_data_valid`` may be 1 two cycles later
``sw_hdr``                out  256    TLP descriptor
``sw_hdr_valid``          out  1      ``sw_hdr`` transfers in this cycle
``sw_hdr_ready``          in   1      ``sw_hdr_valid`` may be 1 two cycles later
``sw_msg_valid``          out  1      error message request, transfers in this cycle
``sw_msg_type``           out  2      00 ERR_COR, 01 ERR_NONFATAL, 10 ERR_FATAL
``sw_msg_ready``          in   1      ``sw_msg_valid`` may be 1 two cycles later
``sw_fc_release_valid``   in   1      the switch core frees credits
``sw_fc_release_vc``      in   1      VC of the release
``sw_fc_release_type``    in   2      00 P, 01 NP, 10 CPL, 11 ignored
``sw_fc_release_hdr``     in   3      header credits freed (0 to 7)
``sw_fc_release_data``    in   9      data credits freed (0 to 511)
========================  ===  =====  ==========================================================

North edge
----------

=======================  ===  =====  =====  ====================================================
Port                     Dir  Width  Clock  Meaning
=======================  ===  =====  =====  ====================================================
``core_clk``             in   1             core clock, 1.0 GHz
``core_rst_n``           in   1             core reset, active low, asserted asynchronously
``ring_clk``             in   1             ring clock, 400 MHz
``ring_rst_n``           in   1             ring reset, active low, asserted asynchronously
``ring_in_data``         in   32     ring   ring word in
``ring_in_valid``        in   1      ring   ring word valid
``ring_out_data``        out  32     ring   ring word out
``ring_out_valid``       out  1      ring   ring word valid
``ring_node_id``         in   5      ring   this node's ring address, a static strap
``scan_en``              in   1             scan shift enable, 0 in functional mode
``scan_in``              in   17            chain inputs, [15:0] core chains, [16] ring chain
``scan_out``             out  17            chain outputs, tied to 0 in the RTL
=======================  ===  =====  =====  ====================================================

Every south and east output comes straight from a flop, and every south and east input goes
straight into a flop. The west inputs go straight into the capture flops, and the ring ports are
registered in the ring domain. No combinational path runs from an input to an output.

Outputs in reset
----------------

From the third rising ``core_clk`` edge after ``core_rst_n`` falls until the synchronized
release, ``sw_data_valid``, ``sw_hdr_valid``, ``sw_msg_valid``, ``dl_acknak_valid``,
``dl_ackd_valid`` and ``dl_fc_valid`` are 0. The release comes at the fourth rising edge after
``core_rst_n`` rises. ``ring_out_valid`` is 0 from the third rising ``ring_clk`` edge after
``ring_rst_n`` falls until its release, also at the fourth edge. The clocks must run during reset.

``dl_acknak_nak``, ``dl_acknak_seq``, ``dl_ackd_nak`` and ``dl_ackd_seq`` hold the values of the
last pulse between pulses. The core reset and ``link_start`` set them to 0, no later than 6
cycles after the core reset ends or ``dl_link_up`` rises. The other
outputs carry meaning only with their valid and can be unknown in RTL simulation after
reset.

Output timing
=============

Edge 0 is the core clock edge that samples a flit's beat 3 from the west pins.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Output
     - Cause
     - Timing
   * - ``dl_acknak_*``
     - verdict accept (Ack of *S*), duplicate (Ack of prev(*E*)), or bad with no Nak pending
       (Nak of prev(*E*))
     - loaded at edge 4, one cycle, at most one per flit. The transmit side samples it at edge 5.
   * - ``dl_ackd_*``
     - Ack/Nak type 01 or 10 in a flit that is accepted, duplicate, idle, or bad by sequence gap
       only
     - loaded at edge 4, one cycle, at most one per flit
   * - ``dl_fc_*``
     - ``link_start`` (six initial updates) or a release on ``sw_fc_release_*``
     - one update per cycle, round robin over the pending classes starting after the one sent
       last, each pending class within six cycles. Each update carries the allocated totals as
       they stand when it is sent.
   * - ``sw_data*``
     - an accepted flit that holds payload
     - after the verdict and the parser's per-flit record, and two cycles after
       ``sw_data_ready`` = 1, latency not fixed, flits in order
   * - ``sw_hdr*``
     - a TLP that passed its checks
     - written into the header queue 3 to 5 cycles after the beat that holds the TLP's last DW
       passed the verdict gate. It leaves after the ECRC result for a checked digest, and two
       cycles after ``sw_hdr_ready`` = 1, latency not fixed, TLPs in order.
   * - ``sw_msg*``
     - a pending message flag
     - two cycles after ``sw_msg_ready`` = 1, one cycle per message, latency not fixed
   * - ``ring_out_*``, pass-through
     - a word on ``ring_in_*`` in ring cycle *t*
     - the same word in ring cycle *t* + 2
   * - ``ring_out_*``, response
     - end of this node's register access
     - first two consecutive ring cycles that the pass-through pipeline leaves idle, with no
       upper bound. On an idle ring with a 2.5 ns ring clock, from request header in to response
       header out: 12 ring cycles at a 1.0 ns core clock, and 11 or 12 by the two clocks' phase
       at 909 ps (simulation).

The flit verdict rules are in the specification, section Flit verdict.

Transfer rules
==============

West
----

The PHY sends one beat per cycle at most and is never held. Capture counts valid beats modulo 4,
and ``phy_rx_sof`` must be 1 on beat index 0 and only there. ``phy_rx_sof`` and
``phy_rx_fec_uncorr`` are ignored while ``phy_rx_valid`` is 0. Valid may drop between beats, and
the beat index does not restart on a gap. Beats that arrive while ``link_up_q`` is 0 are dropped.
Capture takes beats from the second edge after the edge that first samples ``dl_link_up`` = 1
(with ``dl_link_up`` held at 1 through a core reset, from the sixth edge after ``core_rst_n``
rises), and the first beat taken must be beat 0 of a flit. A flit whose beat 0 comes earlier is
cut, and every later flit of that link then has a framing error.

South
-----

``dl_tx_next_seq`` and ``dl_tx_ackd_seq`` are registered, and the transmit window check of a flit
uses the values sampled at edge 0 of that flit. With every flit sent acknowledged,
``dl_tx_ackd_seq`` = prev(``dl_tx_next_seq``), which is 1023 with ``dl_tx_next_seq`` = 1 after
``link_start``. ``dl_link_up`` is registered as ``link_up_q``,
and the cycle after a rising edge of ``link_up_q`` starts the link (specification, section Link
state). ``dl_link_up`` must stay low for at least 32 core cycles once it falls.

The six initial updates on ``dl_fc_*`` are shown in the cycles that begin with the third to the
eighth edge after the edge that first samples ``dl_link_up`` = 1. An update shown before the third
edge carries the old link's totals, from a release that reached the block just before the link came
up, and is ignored.

After a link event the six initial updates on ``dl_fc_*`` carry the credits that are free at
that moment, which are fewer than the advertised ones while the switch core still holds TLPs of
the old link, and can be 0. The data link layer must finish flow control initialization only
once the updates show the advertised credits (specification, section Credits) for all six
classes, which confirms that the port holds nothing of the old link.

``dl_acknak_*``, ``dl_ackd_*`` and ``dl_fc_*`` are pulses with no handshake. The transmit side
must take them in the cycle they are valid.

The link partner must keep at most 511 flits unacknowledged, because the block tells a duplicate
from an ahead flit by a split at 512 (specification, section Flit verdict). The transmit side
should not let an Ack replace an unsent Nak that carries the same sequence number. A duplicate
is Acked with prev(*E*), the same number as the Nak that a bad flit just before it may have
scheduled, and if the Ack overwrites that Nak, recovery waits for the partner's replay timer
(specification, section Replay protocol model).

East
----

``sw_data``, ``sw_hdr`` and ``sw_msg`` use a handshake with a ready latency of two cycles.

* The block samples ``sw_X_ready`` into a flop in every cycle.
* The block asserts ``sw_X_valid`` in cycle *c* only if ``sw_X_ready`` was 1 in cycle *c* − 2.
* Every cycle with ``sw_X_valid`` = 1 transfers one item, and the switch core must take it.

After the core drops ready, at most two more items arrive. With ready held at 1 the port can
carry one item per cycle. Valid, payload and ready go straight to or from flops at the pins, and
valid is 0 while the core reset lasts (section Outputs in reset).

Kept flits leave on ``sw_data`` in order, four beats each, with ``sw_data_sof`` on beat 0. Valid
may drop between beats, so the core must not rely on a flit's beats being back to back. A flit
can leave long before the descriptors of the TLPs whose payload it holds. The core must take
``sw_data`` under the stall rule below whatever the state of ``sw_hdr``, store the flits by
their count on ``sw_data``, and find a TLP's payload from its descriptor's data flit and data DW
fields. Holding ``sw_data_ready`` low until a descriptor arrives breaks the stall rule. With
``sw_data_ready`` held at 1 the port sustains one beat per cycle. A flit that holds no payload
byte is not forwarded. A digest DW counts as no payload, so a flit whose only content besides
headers is the digest DW of a TLP from the flit before is not forwarded either. The payload of a
TLP dropped as Malformed, FCPE or Receiver Overflow counts: a flit that holds it is forwarded and
counted on ``sw_data``, though no descriptor names it. Descriptors leave
on ``sw_hdr`` in TLP order. A TLP cut by a link event sends nothing east. A message is shown on
``sw_msg_*`` for one cycle and is taken in that cycle.

The switch core must keep a stall rule on ``sw_data_ready``. While stored flits arrive at line
rate, the cycles with ``sw_data_ready`` = 0 add up, and their total must not exceed 64. Every
flit time of 4 cycles in which no stored flit arrives gives 4 cycles back. Within the rule no
flit is lost or Naked. Beyond it a payload flit may find no free buffer slot, in which case it is
Naked (the replay recovers it) and a Corrected Internal Error is recorded. The data buffer's unit
test measured 92 cycles as the longest single stall without loss at line rate, and the rule keeps
a margin below that. ``sw_hdr_ready`` and ``sw_msg_ready`` have no stall limit.

The core must accept descriptors in arrival order into its queues, one per class and VC and
sized to the advertised credits, without waiting on the progress of another class. It returns
credits per class on ``sw_fc_release_*`` as those queues drain, and only for descriptors it has
taken. A release with ``sw_fc_release_valid`` = 1 grows the allocated credits of its VC and
class by ``sw_fc_release_hdr`` and ``sw_fc_release_data``. Type 11 is ignored. The advertised
credits are in the specification, section Credits.

A core reset sets the block's allocated credits to the advertised values. With the core reset the
switch core therefore empties the port's queues before ``dl_link_up`` rises again, and sends no
release for a descriptor that it took before the reset, or the new partner could overflow them.

Descriptor
----------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [1:0]
     - class: 00 P, 01 NP, 10 CPL
   * - [2]
     - VC
   * - [3]
     - poisoned
   * - [4]
     - ECRC error (only when ECRC was checked)
   * - [5]
     - has data
   * - [16:6]
     - payload length in DW, 1 to 1024 (0 without data)
   * - [24:17]
     - data flit: index, modulo 256, of the forwarded flit that holds the first payload DW,
       counted on ``sw_data`` from 0 after the core reset (link events do not restart it)
   * - [30:25]
     - data DW: position of the first payload DW within that flit's TLP bytes (0 to 58)
   * - [31]
     - routed (0 means terminated at this port)
   * - [63:32]
     - header DW0
   * - [95:64] to [255:224]
     - header DW1 to DW6. DWs past the header's length are 0.

Fields [24:17] and [30:25] are 0 for TLPs without data. The payload of a TLP continues from the
data DW through the following forwarded flits' TLP bytes (DW 0 to 58 of each). The data flit
count restarts only at the core reset, so it stays in step with ``sw_data`` while flits of an
old link drain after a link event.

Ring
----

The ring carries 32-bit words, and a packet is two words on consecutive ring cycles, a header
then a data word.

========  =====================================================================================
Bits      Header word field
========  =====================================================================================
[31:30]   kind: 00 read request, 01 write request, 10 read response, 11 write response
[29:25]   destination node
[24:20]   source node
[19:18]   status (responses): 00 OK, 01 error (block in reset or access cut by a reset)
[17:12]   tag, returned unchanged in the response
[11:0]    register byte offset (bits [1:0] ignored)
========  =====================================================================================

The data word carries the write data of a write request and the read data of a read response,
and it is 0 otherwise.

* Every packet whose destination is not ``ring_node_id``, and every response packet, leaves
  unchanged and in order two ring cycles later.
* A request whose destination is ``ring_node_id`` is consumed. The node performs the access and
  returns a response with destination = the request's source, source = ``ring_node_id``, the same
  tag, the request's offset, and kind = the response of the same operation. The data word of a
  write response is 0.
* The response is inserted only where the output would otherwise be idle for two consecutive
  cycles, so pass-through traffic is never delayed. The response waits for such a gap with no
  upper bound, so the ring master must leave gaps. On an idle ring the response header leaves
  12 ring cycles after the request header arrives at a 1.0 ns core clock, and 11 or 12 by the
  two clocks' phase at 909 ps.
* At most one request to this node may be outstanding. A second request to this node whose header
  word is sampled before the ring edge that puts the first response's data word on
  ``ring_out_*`` is dropped without a response. One sampled at that edge or later is served.
* While the core is in reset, a request to this node gets an error response (status 01, data 0)
  and no register is touched.
* After ``ring_rst_n`` rises, the node takes ring words from the fifth rising edge of ``ring_clk``
  on (four reset synchronizer edges, then the input flop). A packet whose header arrives at the
  first to fourth edge is lost together with its data word. It is neither passed on nor answered.

When an access takes effect
---------------------------

A request crosses into the core domain through a toggle and a two-flop synchronizer, so the core
cycle in which it acts depends on the two clock periods, on their phase and on the block's own clock
insertion and wires. Times here are counted at the block's clock pins. Let *t*\ :sub:`L` be the
rising ``ring_clk`` edge that samples the request's data word, its last word, and count the rising
``core_clk`` edges after *t*\ :sub:`L`, so that core cycle *n* is the cycle that begins with the
*n*-th of them. The ring node flips the request toggle at the ring edge *t*\ :sub:`L` + 3
*T*\ :sub:`ring`, and the toggle reaches the first synchronizer flop Δ later, where Δ is the ring
clock's insertion to the toggle flop plus the toggle's path, less the core clock's insertion to the
synchronizer flop. Let *K* be the number of core edges in (*t*\ :sub:`L`, *t*\ :sub:`L` + 3
*T*\ :sub:`ring` + Δ]. The synchronizer takes the toggle at core edge *K* + 1. Two edges later the
request is captured, and the access is carried out in the next core cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Access
     - Takes effect
     - Cycle *n* after *t*\ :sub:`L`
   * - write
     - the register holds the new value from cycle *n* on
     - *K* + 4
   * - read
     - returns the registers as they stand in cycle *n*
     - *K* + 3

When the toggle arrives within the synchronizer flop's hold time after core edge *K*, that edge
may already take it, and when it arrives within the flop's setup time before edge *K* + 1, that
edge may miss it and edge *K* + 2 take it, so near those phases an access acts one cycle earlier or
later. A simulation without delays has
Δ = 0 and no such window, so there a write applies from cycle *K* + 4 exactly, and a model that knows
both clocks' edges can predict it.

Release 3.0's layout has Δ between −116 and −39 ps over the slow and fast corners (−126 to −55 ps
on release 2.2's), and the flop's setup and hold are at most 36 and 52 ps in the kit's tables at SS
(runs speed-01 and speed-04). Without knowledge of the phase, a write applies from a cycle *n* with

    ⌊(3 *T*\ :sub:`ring` + Δ\ :sub:`min` − *t*\ :sub:`hold`) / *T*\ :sub:`core`\ ⌋ + 4 ≤ *n* ≤
    ⌈(3 *T*\ :sub:`ring` + Δ\ :sub:`max` + *t*\ :sub:`setup`) / *T*\ :sub:`core`\ ⌉ + 4,

and a read samples one cycle earlier. The block's constraints bound the toggle's path to one core
period, so a later layout can move Δ, and the window must then be taken from that layout's figures.
The windows below hold for any Δ from −176 to +464 ps, which ``make speed-baseline`` checks on the
routed block at SS and FF.

.. list-table:: Window of release 3.0's layout (and of release 2.2's), ring clock at 2.5 ns
   :header-rows: 1
   :widths: 25 25 25 25

   * - Core period
     - 3 *T*\ :sub:`ring` / *T*\ :sub:`core`
     - Write applies from cycle
     - Zero-delay simulation
   * - 1.0 ns
     - 7.5
     - 11 to 12
     - 11 or 12, by the phase
   * - 0.95 ns
     - 7.89
     - 11 to 12
     - 11 or 12, by the phase
   * - 0.909 ns
     - 8.25
     - 12 to 13
     - 12 or 13, by the phase

Every register of the block takes the written value at core edge *n* (the status bits it clears,
masks, severity and the enables of the Device Control and AER Capabilities and Control
registers). A write that removes the header log's head acts one cycle later, in cycle *n* + 1.
The rule holds while no reset is in progress, and the node accepts a request only once the previous
one has been answered, so the crossing is always idle when a request arrives.

Registers
=========

Registers are 32 bits wide and addressed by byte offset, DW aligned. Reserved and unimplemented
bits read 0 and ignore writes. Reads of unimplemented offsets return 0, and writes to them and to
read-only registers are ignored. A configuration change applies from the cycle after the write,
which is the cycle given in the section When an access takes effect.

.. list-table::
   :header-rows: 1
   :widths: 14 40 10 16 20

   * - Offset
     - Register
     - Access
     - Reset
     - Notes
   * - 0x000
     - ID
     - RO
     - 0x52584331
     -
   * - 0x004
     - Control
     - RW
     - 0x00000000
     - fields below
   * - 0x100
     - AER capability header
     - RO
     - 0x00020001
     - ID 0001h, version 2, no next
   * - 0x104
     - Uncorrectable Error Status
     - RW1C
     - 0x00000000
     - bits 4, 12, 13, 17, 18, 19
   * - 0x108
     - Uncorrectable Error Mask
     - RW
     - 0x00000000
     - bits 4, 12, 13, 17, 18, 19
   * - 0x10C
     - Uncorrectable Error Severity
     - RW
     - 0x00062010
     - bits 4, 12, 13, 17, 18, 19
   * - 0x110
     - Correctable Error Status
     - RW1C
     - 0x00000000
     - bits 0, 13, 14, 15
   * - 0x114
     - Correctable Error Mask
     - RW
     - 0x0000E000
     - bits 0, 13, 14, 15
   * - 0x118
     - Advanced Error Capabilities and Control
     - mixed
     - 0x00000280
     - fields below
   * - 0x11C to 0x134
     - Header Log DW0 to DW6
     - RO
     - 0x00000000
     - head entry of the header log
   * - 0x138
     - Header log status
     - RO
     - 0x00000000
     - fields below

The error bits, their defaults and their handling are in the specification, section Errors and
AER.

.. list-table:: Control (0x004)
   :header-rows: 1
   :widths: 12 10 78

   * - Bits
     - Access
     - Field
   * - [0]
     - RW
     - COR reporting enable
   * - [1]
     - RW
     - NONFATAL reporting enable
   * - [2]
     - RW
     - FATAL reporting enable
   * - [6:4]
     - RW
     - Max Payload Size: 0 128 B, 1 256 B, 2 512 B, 3 1024 B, 4 2048 B, 5 4096 B, 6 and 7 act
       as 5
   * - [8]
     - RW
     - VC1 enable
   * - [23:16]
     - RW
     - TC/VC map, bit *t* = 1 puts TC *t* on VC1

.. list-table:: Advanced Error Capabilities and Control (0x118)
   :header-rows: 1
   :widths: 12 10 78

   * - Bits
     - Access
     - Field
   * - [4:0]
     - RO
     - First Error Pointer: error bit index of the head entry, 0 when the log is empty
   * - [7]
     - RO
     - ECRC Check Capable, 1
   * - [8]
     - RW
     - ECRC Check Enable
   * - [9]
     - RO
     - Multiple Header Recording Capable, 1
   * - [10]
     - RW
     - Multiple Header Recording Enable

.. list-table:: Header log status (0x138)
   :header-rows: 1
   :widths: 12 10 78

   * - Bits
     - Access
     - Field
   * - [5:0]
     - RO
     - entries held, staging queue included, 0 to 63 (63 means 63 or more)
   * - [31]
     - RO
     - head valid

The Header Log registers read 0 past the length of a header shorter than 7 DW, and all of them
read 0 for an error recorded without a header.

Writing 1 to the Uncorrectable Error Status bit that the First Error Pointer names, while the
head is valid, removes the head entry, and the next entry becomes the head. The head is kept in
flops, so a read never waits for the log RAM. The head must be refilled from the RAM before the
ring can deliver another access, so a read that follows the removing write shows the next entry.

Concurrent requests
===================

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Requests that meet
     - Outcome
   * - a register write that clears a status bit and a hardware set of the same bit in one
       cycle
     - the bit ends set. A write to a status register only clears, and hardware sets are ORed in
       after the clear.
   * - a mask, severity or control write and an error in one cycle
     - the error is handled with the values from before the write
   * - an ECRC Check Enable write while a TLP with a digest is open
     - the TLP is checked or not by the value that stood when its start was served. The new value
       applies to the TLPs whose starts are served from the cycle after the write on
       (specification, TLP checks).
   * - a header queue read and write on one bank
     - the write takes the bank. The read waits, and the reorder buffer fetches another of the
       next four descriptors whose bank is free. The order on ``sw_hdr`` does not change.
   * - a header log write and a configuration read
     - the read returns the head and the header log status as they stood at the start of that
       cycle. An entry written in the same cycle shows from the next read on.
   * - a write that removes the head, and a new log entry in the cycle in which the removal acts
       (cycle *n* + 1 of its write)
     - the head is removed first, and the new entry goes behind the remaining entries (it
       becomes the head if the log is then empty)
   * - a credit release and a consumption of one class in one cycle
     - both apply. The consumption is checked against the allocated credits as of the start of
       the cycle, and the release counts from the next cycle.
   * - a credit release for a class whose update is pending
     - merged, the single update carries the new total
   * - a credit release and ``link_start`` in one cycle
     - the release counts toward the new link's allocation. TLPs whose credits are checked in
       that cycle are dropped by the parser and take no credits.
   * - ``sw_X_ready`` falls while ``sw_data``, ``sw_hdr`` or ``sw_msg`` has items waiting
     - at most two more items transfer, in the two cycles after the fall, each as a full
       transfer. Nothing waits on the port itself, and the next item follows two cycles after
       ready returns to 1.
   * - a ring request to this node beside pass-through traffic
     - pass-through goes first and is never delayed. The request is consumed, and its response
       waits, with no upper bound, for two consecutive idle output cycles.
   * - a second ring request to this node while one is outstanding
     - dropped without a response if its header word is sampled before the ring edge that puts
       the first response's data word on ``ring_out_*``. One sampled at that edge or later is
       served.
   * - a core reset during a register access
     - the access ends with an error response (status 01). Register contents are reset in any
       case.
   * - a ring reset during a register access
     - no response is sent, the node is cleared, and the core half drops its pending response
       and serves again only after the request toggle has returned to idle
   * - a ring request to this node in the first cycle after the core reset ends
     - served normally, or answered with an error response while the core is still seen in
       reset through the crossing
   * - a ring request to this node in the first four ring cycles after ``ring_rst_n`` rises
     - dropped with no response, because the node takes words only from the fifth rising
       ``ring_clk`` edge after ``ring_rst_n`` rises
   * - several errors in one cycle
     - each is handled separately. Status bits are ORed, messages of one type merge, and events
       for the header log enter its staging queue in the order parser slots 0 to 3, header queue
       read-out, header queue full-drop, flit check DLPE. A TLP reports at most one error.
   * - several messages pending
     - ERR_FATAL first, then ERR_NONFATAL, then ERR_COR, one message per cycle while
       ``sw_msg_ready`` allows it. A message shown on ``sw_msg_*`` is taken in that cycle, and a
       new error of a pending type merges into it.
