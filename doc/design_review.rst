=================
rxc design review
=================

The plan was reviewed against the requirements before design work began, by working concrete
cases through it. Rows 1 to 13 are the findings of that review (rxc plan: design review
findings), rephrased. Rows 14 to 22 are faults found while the specification was written, and
rows 23 and 24 were found by reading the RTL. Every fix of rows 1 to 24 that changes the RTL is in
the RTL frozen at commit 1437445. Rows 25 to 29 come from a second reading of the plan against the
requirements, after the freeze. Each of them holds for the plan as written. Row 28 changed the
RTL (the reset synchronizer), row 29 the switch core's contract, and rows 25 to 27 were already
met by the design.

Bench runs are runs of the top-level testbench selected with ``+test=NAME``, one of workload,
small, replay, errors, credits, stalls, resets, ringreset and ring. All nine pass on the frozen
RTL under the sign-off command. Where a row's case is not yet in its run, the row says so. The
replay models are run by ``make model`` (specification, section Replay protocol model). Layout
figures come from the run records named in the row and rest on the typical-only SRAM views, so
they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 30 27

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - 1
     - Header queue drain. With one descriptor out per cycle and reads only in cycles without a
       write to their bank, back-to-back 22-byte TLPs (2.68 writes per cycle) drain 0.44 per
       cycle and fill the queue in about 113 cycles. With 16 TLPs per flit all four banks are
       written in every cycle and nothing is read.
     - serious
     - The read side fetches any of the next four descriptors whose bank is free into a
       reorder buffer, so one descriptor per cycle leaves at up to three writes per cycle. Four
       per cycle is a burst that the queue absorbs within the credits. In the RTL.
     - Bench run small, which runs 22-byte TLPs with the descriptor drain figure, then 16 flits
       of 16 TLPs with no loss. Passes, with a descriptor drain figure of 100 %.
   * - 2
     - ``HDR_SLOTS`` = 3 loses headers. The legal flit with 6, 2, 6 and 2 starts in its beats
       loses two headers from the two-beat window.
     - serious
     - ``HDR_SLOTS`` is fixed at 4, and the cell count corrects the planned size. The backlog
       bound of 4 is proved in the specification (Sizing). In the RTL.
     - The 6, 2, 6, 2 flit, twice back to back, in bench run replay, and the parser's assertion
       that starts are dropped only in a half flit that broke the packing rule. Passes.
   * - 3
     - A bad flit breaks the backlog bound, because its garbage lengths give more starts than a
       legal flit. The 6, 6 and 6 starts of the plan review cannot occur (a beat with six starts
       ends inside a header), but 6, 5, 5 and 4 starts behind a backlog of 2 drop two starts.
     - serious
     - The bound is stated for flits that keep the packing rule. In the RTL only beats of
       accepted flits reach the header slots, so the starts of a bad flit never count. A flit
       with a good CRC that breaks the packing rule has its excess starts dropped and raises a
       DLPE.
     - Bench run replay, with a bad-CRC flit of six starts in each of three beats after an open
       TLP, and a good-CRC flit with nine TLPs in a half flit. Passes.
   * - 4
     - The whole-flit buffer is not bounded by credits. One 12-byte TLP per flit, within
       credits, fills the 32 slots in 128 cycles of ``sw_data_ready`` low, every later flit and
       replay is Naked, and the partner retrains.
     - serious
     - The switch core holds credit-backed queues per class and VC and returns credits on
       ``sw_fc_release_*``. East stalls are bounded by a stated rule, and flits without payload
       are not stored. A stall beyond the rule Naks the flit and records a Corrected Internal
       Error.
     - Bench run stalls, with a stall within the rule (no Nak, no loss) and one beyond it (Nak,
       every TLP recovered by the replay, error recorded). Passes.
   * - 5
     - Ordering deadlock. One in-order descriptor queue behind one ready, with credits
       returned on acceptance, lets a blocked non-posted request hold completions and posted
       writes behind it.
     - serious
     - The core accepts descriptors in arrival order into its own per-class queues and applies
       the passing rules, and credits come back per class. The interface states the rule (East).
     - Bench run credits, in which the core releases no non-posted credits while posted and
       completion traffic runs to completion. Passes.
   * - 6
     - Header log write rate. The single-port log takes one entry per cycle, but up to four
       erroneous TLPs can end in one cycle (15 poisoned one-DW completions per flit).
     - serious
     - A four-entry staging queue in front of the log. An event that finds it full is not
       recorded and sets Header Log Overflow. The specification states the rate. Poisoned and
       ECRC events arrive at one per cycle from the header queue read-out, so the bursts come
       from Malformed, FCPE and Receiver Overflow in the parser. In the RTL.
     - Bench run errors, with a burst of poisoned one-DW completions (which headers are logged,
       and when) and a burst of malformed 3-DW TLPs (the cycle in which the overflow bit sets).
       Passes.
   * - 7
     - Duplicates were Naked. A replay-timer replay brings flits behind the expected number,
       and Naking them starts a Nak and replay cycle that never ends, or a fatal DLPE.
     - serious
     - Flits behind the expected number within the window are discarded and Acked with no
       error, and only numbers ahead are Naked. The comparison is modulo 1023. In the RTL.
     - Bench run replay, with duplicates at distances 511 and 512 and the wrap case of expected
       1 and 2 against flits 1022 and 1023. Passes. The messages model passes,
       and its mutant with Naked duplicates fails liveness.
   * - 8
     - A core reset alone loses the link state. After a core reset in mid-traffic the expected
       number and the credits restart while the partner carries on, and the block never
       carries traffic again.
     - serious
     - New input ``dl_link_up``. A core reset requires the chip to take the link down, and after
       reset the block drops beats until ``dl_link_up`` rises, which sets the sequence and
       credit state. In the RTL.
     - Bench run resets, with a core reset in mid-traffic followed by link up and traffic from
       sequence number 1, and a link down and up with no core reset. Passes.
   * - 9
     - The crossing is reset one half at a time. A request in flight survives a core reset and
       is carried out later, or a ring reset leaves a stale response that the next read takes.
     - serious
     - Each half of the crossing is reset by either domain's reset, synchronized. An access in
       flight ends with an error response, and after a ring reset the core half waits for the
       request to go idle. In the RTL.
     - Bench runs resets (core reset during a register write and a read) and ringreset (ring
       reset during traffic and register accesses), each with an access in the first cycle
       after the reset ends. Both pass. A request that meets one of the first four ring clock
       edges after the ring reset is dropped with no response (interface, Ring), and one at the
       fifth edge is served.
   * - 10
     - Checkpoint depth. A verdict moved past edge 4 needs a second pending snapshot.
     - minor
     - The verdict is at edge 3, with one pending flit and one checkpoint. In the RTL.
     - The replay pipeline model passes with the verdict at edges 3 and 4 and fails at edge 5 as
       expected. Bench run workload passes with an Ack/Nak latency of 5 cycles.
   * - 11
     - South outputs against insertion delay. Counted from the clock pin, 220 to 270 ps of
       insertion leaves no room in 350 ps.
     - rejected as stated
     - The port budgets count from the mean clock arrival at the registers, so insertion
       cancels. Port registers are held within the sign-off window of that mean.
     - Run layout-04 (run 2, the frozen RTL routed and extracted) met setup at the slow corner
       with 31 ps to spare, and its clock report put every port register within 15.2 ps (slow)
       and 8.0 ps (fast) of the flops' mean. The sign-off timing and clock checks on this layout
       are not recorded here.
   * - 12
     - Macro clock pins hung on a flop leaf after the tree is built make that leaf 35 to 71 ps
       late, and the macro inputs need 50 ps of hold.
     - minor
     - Each macro clock pin gets its own leaf buffer, balanced to the flops' mean arrival. Hold
       buffers in front of the macros are expected.
     - Run layout-04 (run 2): the macro clock pins lie within 8.7 ps (slow) and 8.4 ps (fast) of
       the flops' mean, and the routed block meets hold at the fast corner with 4 ps to spare
       after repair with a 20 ps margin.
   * - 13
     - Only M6 crosses the macros from west to east (M5 and M7 are vertical, M1 to M4 blocked).
       The 1,024-bit header write bus over the buffer columns would take most of the free M6
       tracks there.
     - minor
     - The header write bus runs through the channels above and below the buffer columns.
     - The congestion map of run layout-03 shows the overflow only at the pin edges of the
       header queue column and the west buffer column. Run layout-04 (run 2) routed with 64
       tracks of global-route overflow, all with free tracks, and no router marker.
   * - 14
     - Parser start state. A corrupted IDLE flit is followed directly by the payload flit with
       the expected number. A parser running at capture pace has parsed the payload flit's first
       beats from the state the corrupted flit left when that flit's bad verdict arrives, and
       the accepted flit's TLPs are split at the wrong places.
     - serious
     - Only the parser's start finder runs ahead of the verdict. It reads its carry for a beat 0
       four edges after capture, with the previous verdict bypassed in, and restarts from the
       checkpoint after a discard. The rest of the parser takes only accepted beats
       (specification, Speculative processing and checkpoints). In the RTL.
     - Bench run replay, with a bad-CRC flit directly ahead of the expected payload flit and a
       TLP that continues into it from the last good flit. Passes.
   * - 15
     - East stall rule at line rate. The east port has no bandwidth to spare over the PHY, so
       with payload in every flit a stall is never made up. A stall of 64 cycles in every 256
       keeps a rule of 64 consecutive cycles and 25 % of any 1024-cycle window, yet each adds 16
       flits of backlog, and the second fills the 32 slots.
     - serious
     - Stall cycles add up while stored flits arrive at line rate, to at most 64, and every flit
       time without a stored flit gives 4 cycles back (interface, East). The data buffer's unit
       test measured 92 cycles as the real single-stall limit, and 46 + 46 passing where
       47 + 46 fails.
     - Bench run stalls at line rate with payload in every flit, with 64 stalled cycles in total
       and no Nak, and a run beyond the rule. Passes.
   * - 16
     - Data flit index after a link event. The link goes down while flits wait east.
       ``link_start`` clears the kept-flit count, the old flits then leave on ``sw_data`` first,
       and the data flit field of every new descriptor is short by the number of old flits.
     - serious
     - The kept-flit count is not cleared by ``link_start``, so the index counts flits on
       ``sw_data`` from the core reset. Fixed in the RTL (parser).
     - Bench run resets, which takes the link down and up while flits wait behind a low
       ``sw_data_ready`` and checks the data flit field of the first new descriptors. Passes, and
       so does the link restart in bench run replay.
   * - 17
     - Credit update starvation. The core drains one posted descriptor per cycle and releases
       VC0 P credits in every cycle. VC0 P is then always pending, the lowest-index-first order
       never sends the CPL and VC1 updates, and the partner runs out of those credits.
     - serious
     - Round robin from the index after the last one sent, so each pending class is sent
       within six cycles. The initial six updates keep their order. Fixed in the RTL (credit
       check).
     - Bench run credits, with releases of one class in every cycle while another class has a
       release pending, whose update must follow within six cycles. Passes.
   * - 18
     - Header log events outside the staging order. The flit check's DLPE and the header
       queue's full-drop Receiver Overflow record a header of zeros, but the stated order (parser
       slots 0 to 3, then the header queue read-out) has no place for them.
     - minor
     - Order parser slots 0 to 3, header queue read-out, header queue full-drop, flit check
       DLPE, with room counted from the entries held at the start of the cycle. Fixed in the RTL
       (classifier, header log).
     - Bench run errors passes. The DLPE of a flit with a reserved Flit Usage meets one to four
       malformed-TLP events from the parser in one core cycle, while the staging queue holds 0,
       2, 3 or 4 entries at the start of that cycle (16 cases), and every logged entry is read
       back. The reference model orders each cycle's events as specified and gives their
       cycles. Messages are taken at once, so the bench checks the cycle of each message, which
       shows the DLPE meeting the parser events and the cycle in which Header Log Overflow sets.
       An RTL copy that orders the DLPE ahead of the parser slots fails the run, and so does one
       that counts the room after the cycle's log write. Since release 2.2 the model gives the
       header queue's read-out its cycle, and run meets drives the read-out, the full-drop and
       both against one to four parser events and a DLPE with the staging queue at 0, 2, 3 and 4
       entries (48 cases); a copy that orders the read-out after the full-drop fails it.
   * - 19
     - Backlog after a packing violation. A good-CRC flit with 6 and 3 starts in half flit 1
       ends with a backlog of 3. The next flit, with 6 starts in beat 0, keeps the rule but loses
       a header, with no error of its own.
     - minor
     - Drop any backlog above 2 at the end of a half flit, since only a half that broke the rule
       leaves more (specification, Sizing). DLPE is fatal by default, so this matters with the
       error masked or made non-fatal. Fixed in the RTL (parser).
     - Bench run replay, with a good-CRC flit of nine TLPs in one half flit followed by legal
       flits, and with DLPE masked a good-CRC flit with 6, 5, 5 and 3 starts followed by a legal
       flit with six starts in beat 0. Passes. A copy of the RTL without the drop at the end of
       a half flit fails it.
   * - 20
     - Severity reset value. 0x00062030 sets bit 5 (Surprise Down), which the block does not
       implement, although an unimplemented error's severity bit must read 0 (PCIe error
       handling notes, Uncorrectable Errors).
     - minor
     - Uncorrectable Error Severity resets to 0x00062010. Fixed in the RTL (classifier).
     - Bench run ring, which reads every register's reset value. Passes.
   * - 21
     - Short link-down pulse. With ``dl_link_up`` low for one or two cycles, ``link_start``
       comes while the last flit before the drop still waits for its verdict, parser record and
       ECRC result. The verdict then judges it against expected number 1 and can accept it into
       a slot that ``link_start`` freed.
     - minor
     - ``dl_link_up`` must stay low for at least 32 core cycles (interface, South). A retraining
       link is down far longer. The testbench fails any case file that raises ``dl_link_up``
       sooner.
     - The testbench fails any case file that raises ``dl_link_up`` less than 32 cycles after it
       fell. Bench runs resets and replay pass with link drops of 40 cycles, one of them while a
       flit is half way in, and run resets with a drop of exactly 32 cycles after a flit whose
       last TLP carries a bad digest.
   * - 22
     - Credits after a link event. The link goes down with descriptors still queued east.
       ``link_start`` sets the allocated credits to the advertised ones, and the core then
       releases the credits of the old descriptors, which grows the new link's allocation past
       the queues. The header queue, holding old and new descriptors, can overflow.
     - serious
     - ``link_start`` keeps the available credits, with received := 0 and allocated :=
       allocated minus received, so the releases for old TLPs bring the total back to the
       advertised one. Fixed in the RTL (credit check).
     - Bench run resets passes with link events while flits wait east, and with 224
       descriptors held behind a low ``sw_hdr_ready`` across a link event and traffic at the
       new link's full credits, with no Receiver Overflow.
   * - 23
     - TLP cut by a link drop after its header. The header is complete in an accepted flit, so
       its descriptor is already written, and the link drops before the flits with the rest of
       the payload arrive. The descriptor still goes east and points into flits of the new link.
       With a checked digest it waits in the header queue until the ECRC result of a later
       TLP releases it, and ``sw_hdr`` stalls until then.
     - serious
     - A TLP's descriptor, credit request, error event and digest mark wait until its last DW has
       passed the verdict gate, so a TLP cut by a link drop sends nothing east. Fixed in the RTL
       (parser).
     - Bench run resets, with a link drop inside an MWr whose payload runs into the next flit,
       with and without a digest. Nothing of the cut TLP goes east. Passes.
   * - 24
     - Credits of a header waiting for its tail. A TLP whose header runs into the next accepted
       beat takes its credits at once and waits in the parser for the rest of the header. If
       ``link_start`` comes first the TLP is dropped, but its credits stay counted as received
       and never come back.
     - minor
     - The same change as row 23. The parser asks for a TLP's credits only when its last DW has
       passed the gate, so a TLP cut by ``link_start`` takes none, and no new signal is needed.
       Fixed in the RTL (parser).
     - Bench run resets, with a link drop while a 4-DW header waits for its last two DWs. The
       first updates after ``link_start`` show the advertised credits. Passes, and a reference
       model that keeps the cut TLPs' credits fails it.

   * - 25
     - Checkpoint after dropped flits. Flit 19 is good and ends inside a TLP with 40 DW left, 20
       is bad, 21 and 22 are dropped, and the replayed 20 follows 22 with no gap. With every
       unit working ahead of the verdict, beats 0 and 1 of the replayed 20 are processed from
       22's state before 22's verdict restores the state after 19, so the TLP is split at the
       wrong DW and the replayed flit is Acked with its TLPs lost. A good verdict likewise finds
       live state that already holds the next flit.
     - serious
     - Already met by the fix of row 14. Only the start finder works ahead of the verdict, and
       it reads its carry for a flit's beat 0 four edges after capture, after the previous
       verdict has been applied. Everything else takes accepted beats only. The flit CRC runs
       undelayed, and a slot is refused only when no slot is free.
     - Bench run replay, with this case and the variant in which 21 is the bad flit. Passes,
       with one Ack for the replayed flit. A copy of the RTL that checkpoints the live carry
       fails it. A copy without the bypass of the verdict into the start finder passes the whole
       bench. That copy applies the verdict one edge later, as the pipeline model's variant with
       the verdict at edge 4 does, and that variant passes too, so the bypass is margin and no
       case can show it missing.
   * - 26
     - Registered ready on the east ports. With a plain valid and ready handshake and ready
       going straight into a flop, the block learns of a refused item only after the edge. It
       either loses the refused item or sends an accepted one twice, unless it drops valid after
       every item, which halves the rate. The workload keeps ready at 1 and cannot show it.
     - serious
     - Already met. All three east ports use a ready latency of two cycles, so every item shown
       is taken, and the inputs go straight into flops (specification, East side). The ready
       flops lost their synchronous reset in the RTL change of row 28, so no logic sits in front
       of them.
     - Bench run stalls, with ``sw_data_ready`` toggling every cycle, single-cycle lows and lows
       of one and two cycles at line rate, and the same on ``sw_hdr_ready`` and
       ``sw_msg_ready``. The bench checks every valid against the ready two cycles before and
       that a ready of 1 brings an item two cycles later while items wait. Passes. A copy of the
       RTL that uses ready unregistered fails it on all three ports.
   * - 27
     - Credits after a link event with TLPs still in the switch core. If ``link_start``
       restored the advertised credits, a partner could send 48 posted TLPs into places of
       which 20 are still held, and the releases of the old TLPs would then raise its allowance
       by 20 for good.
     - serious
     - Already met by the fix of row 22. ``link_start`` keeps the available credits, so the
       initial update carries only the free places and the old releases bring the total back to
       the advertised one. The initial updates can then carry fewer credits than advertised, or
       none, which a PCIe initial advertisement cannot express. The data link layer therefore
       finishes flow control initialization only once the updates show the advertised credits
       for every class, which confirms that the port has drained (interface, South).
     - Bench run resets, with 20 VC0 posted TLPs held by the core across a link event. The
       initial VC0 P update carries 28 header and 216 data credits, 28 TLPs fit and one more is
       a Receiver Overflow, and once the old TLPs are released exactly 48 header and 256 data
       credits fit. Passes.
   * - 28
     - Asynchronous reset assertion into running logic. The ring reset alone clears the
       synchronizer that resets the core half of the register crossing, whose output goes into
       the synchronous resets as ordinary logic. It can fall just before a core clock edge, so
       some flops see the reset at that edge and others one edge later, and a register write
       can survive for a cycle with some bits cleared. The core reset can likewise damage a
       packet on the live ring. RTL simulation resets every flop together, and the path is not
       timed.
     - serious
     - Fixed in the RTL. ``rxc_reset_sync`` passes its two cleared flops through two plain
       flops, so every reset leaves it at a clock edge and reaches its domain as a timed path.
       The logic now enters reset at the second edge after the pin falls and leaves it at the
       fourth after it rises (specification, Resets).
     - The reset synchronizer's unit bench (``make reset-sync-check``), which moves the reset
       pin at random points between clock edges in 4,000 trials and checks that the output
       changes only at a clock edge, at the stated edges. Passes. Its bad case, the frozen
       module, fails it. The top-level bench checks the new reset timing at every port.
   * - 29
     - Payload ahead of its descriptor. Flits go east after their verdict, descriptors after
       their TLP's last flit and the queue ahead of them. A core that holds
       ``sw_data_ready`` low until a flit's descriptor arrives stalls the data port behind
       descriptors of 14 flits of one-DW writes while larger writes keep arriving, and the 32
       slots overflow, so legal flits are Naked.
     - serious
     - Fixed in the switch core's contract. The core takes ``sw_data`` under the stall rule
       alone, stores flits by their count and finds each payload from its descriptor
       (specification, East side, and interface, East). No RTL change.
     - Bench run workload, with 14 flits of 14 one-DW writes and then large writes, and a
       variant with ``sw_hdr_ready`` low for 200 cycles. Passes with no Nak. Up to 31 forwarded
       flits were ahead of the next descriptor, and 39 in the variant.

Release 2.0: the parser's beat store
====================================

Release 2.0 forms the ECRC terms on the start finder's registers instead of keeping each accepted
beat for the ECRC, and holds waiting beats at the verdict gate by clock gates (specification,
sections ECRC terms, Latency and Beat storage). The change was reviewed by working concrete cases
through it against the requirements and the specification, and by a differential simulation of
the new RTL beside release 1.1's, with random streams of malformed, NOP, FCPE, poisoned, refused
and checked TLPs, bad, replayed, duplicate and idle flits, valid gaps, link drops and ECRC Check
Enable changes (20,000 cycles a seed, 11 seeds). The two designs agreed on every port, with the
ECRC results 10 cycles sooner. The review stopped with three serious findings and four minor ones.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 30 27

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - 30
     - The change's netlist on release 1.1's frozen outline. Its scan netlist has 13,143 um² of
       cells, so utilization falls to 41.42 %, and the floorplan check of every landing fails.
     - serious
     - A new outline at the RTL freeze of release 2.0, from the scan netlist at 45 % and 1.6:1
       (185.328 × 296.730 um core), with the floorplan derived again on it.
     - ``make floorplan-check`` in the landing checks; runs layout-11 and layout-12.
   * - 31
     - The header queue full while checked TLPs arrive (a core that releases credits it does not
       own, sw_hdr_ready low). A dropped TLP's result still came, under the index of an entry
       that the full queue held. It set a false ECRC error on a good descriptor and moved the
       result pointer back, so the read side stopped after two descriptors. Release 1.1 has the
       same fault, and the new text said the result was ignored.
     - serious
     - The queue gives the parser its free entries, and the parser marks no digest for a lane
       that the queue drops. The queue asserts that every result names an entry that it holds or
       takes in that cycle.
     - Bench run guards, case 1, which fails with the marking of release 1.1. The queue's
       assertion runs in every run.
   * - 32
     - Latency text. A checked TLP whose start is served one cycle late, from the backlog, has its
       descriptor written at *R* + 5 and its result at *R* + 7, two cycles apart, where the text
       said at least three. The text also said that every event keeps its timing, but every
       descriptor queued behind a checked one now leaves sooner, and so do the read-out error
       events.
     - serious
     - Text corrected (specification, Latency). No harm in the RTL, because the queue takes a
       result in the cycle of the write.
     - Bench run guards, case 2 (checked TLPs among starts served late), with the queue's
       assertion of row 31.
   * - 33
     - A flit whose beats 0 to 2 wait at the gate and whose beat 3 is followed by a link drop.
       It never gets a verdict, beat 3 reaches stage 5 while stage 6 holds, and the gate's stall
       assertion fails, although the specification allows the case and ``link_start`` clears
       the stages. Older than the change.
     - minor
     - The assertion holds only while the link is up.
     - Bench run guards, case 3.
   * - 34
     - Bench gaps for the new logic. In the nine runs a bad digest of a TLP open from an earlier
       beat sits only at DWs 0, 1, 2 and 4, no checked TLP is among the starts served late, and
       only one flit has valid gaps inside it.
     - minor
     - New runs.
     - Bench run ecrc (every digest position, good and bad, for TLPs starting in the beat and
       open from earlier beats and flits, with valid gaps) and bench run guards, case 2.
   * - 35
     - The synthesis that keeps the units apart misses 1 GHz by 20 ps, from the stream's marks
       to ``ecrc_bad`` through the result select.
     - minor
     - None. That synthesis serves only the unit equivalence proofs and the area records. The
       flat netlist meets the clock, with 65.5 ps of placed slack on the path.
     - Sign-off slack of the routed block.
   * - 36
     - The specification said that the terms are formed on the start finder's own registers,
       but those of DWs 9 to 11 are formed from stage 8 and registered in the ECRC unit.
     - minor
     - Text corrected (specification, ECRC terms).
     -

Two points came from writing the new bench runs. ECRC Check Enable was sampled at a TLP's start
in the RTL and at its end in the model, and the specification did not say which. The
specification now says at the start, and the model follows. No run changes the enable while a
checked TLP with a bad digest is open. The clock gate of the window's older beat saves only clock
power: an always-enabled gate changes no port in any run, because every reader of the older beat
acts on it only in a cycle in which the real gate also loads, so no bench can catch that fault.

Release 2.1: hold repair by path class
======================================

Release 2.1 changes only the hold repair of release 2.0's layout (specification, Clock tree and hold
repair). The change was reviewed against the requirements and the specification on the layout of
its third trial (run layout-14), with the sign-off command's slack and power on that layout,
per-endpoint comparisons of the flow's timing with sign-off's, the hand-off timing models, and
the stage databases and constraints. The review stopped with three serious findings and eight minor
ones. Its fixes went into the fourth trial, which is release 2.1's layout.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 30 27

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - 37
     - Hold buffers outside hold repair. The hold buffers were freed before a repair that also
       repairs setup, which sized 535 output port buffers, 981 setup buffers, 224 scan enable
       buffers and 144 input buffers down to HB1xp67. The hand-off models then let the chip load
       535 outputs with 23.04 fF instead of 92.16 fF, and at that load five east outputs
       (``sw_hdr[41]`` worst, −11.3 ps) would miss their 500 ps budget at SS (an estimate from
       sign-off slack and the model's delay). Sign-off does not see it, because it loads every
       output with 5 fF.
     - serious
     - Each step runs its setup repair first, frees the hold buffers for its hold repair alone
       and bars them again. The routed repair keeps the dont-use list. The cells that a hold
       repair resizes to a hold buffer are listed with the stage's results.
     - ``make hold-cell-check``, which fails on a hold buffer outside hold repair or on one that
       drives an output port, with its bad cases; run layout-14, trial 4 (0 driving an output
       port, 47 resized by hold repair).
   * - 38
     - The 20 ps hold uncertainty at the 22 macro clock pins stayed after each repair, because
       sourcing the constraints again does not clear a pin's uncertainty. It was written into every
       later stage's constraints, and the routed repair worked to 16 ps at the macro inputs, not
       the 6 ps of the plan.
     - serious
     - Each step clears it after its repair.
     - ``make stage-constraints-check`` on the constraints of the tree, global route, route and
       final stages, with its bad cases; run layout-14, trial 4.
   * - 39
     - The flow's commit named in the run record could not run the tree stage, because the make
       include did not yet name the repair options script, and the third trial's tree and
       global-route databases were copies of the second trial's, not a rebuild.
     - serious
     - The make include and its script are in one commit, and release 2.1's layout was built
       by ``make layout`` from the committed flow. The record names that commit.
     - ``make signoff`` from a clean clone (run release-2.1).
   * - 40
     - The flow-to-sign-off gap on input ports was quoted as 8.0 ps without its frame. It is
       6.1 ps in the two-corner session in which the repair runs and 9.4 ps against a session
       with the fast corner alone, whose port budgets count from another reference register.
     - minor
     - Text gives the repair's frame and the difference (specification, Hold repair). In the
       repair's frame the ports keep 11.9 ps above the floor.
     - Sign-off input port hold (README).
   * - 41
     - "They are LVT, so the SLVT share does not grow": the third trial's SLVT share was 6.04 %
       against 3.71 % in release 2.0, from the setup repair's swaps, and 12 hold cells were SLVT
       BUFx2.
     - minor
     - Text corrected. The share stays far under the 35 % cap.
     - ``make area-vt-check`` and sign-off on release 2.1.
   * - 42
     - Release 2.0 held 668 hold buffers, not 542: 126 were input and setup buffers that its
       routed repair had resized.
     - minor
     - Text corrected.
     - ``make hold-cell-check`` on release 2.0's layout fails with these 126.
   * - 43
     - The text said that the 1,398 scan paths that miss hold before repair get one or two
       hold cells each. In the third trial 2,796 scan endpoints carried a hold cell, because the
       routed margin also repairs scan paths that met hold.
     - minor
     - Text corrected.
     - Run layout-14.
   * - 44
     - The margins before routing rest on release 2.0's record alone. The second trial's own
       record reads the global-route estimate 12.0 ps optimistic on the ports (95th percentile),
       above the 10 ps taken, and the macro margin of 10 ps is under the quoted 10.6 ps.
     - minor
     - None. The repair after detailed routing sets every endpoint's hold on extracted wires, so
       these margins only move cells between the steps. The record is taken again on each
       release layout.
     - ``make hold-record`` in ``make signoff``; sign-off slack.
   * - 45
     - One macro input, ``u_data_buffer.g_ram[7].u_ram.u_macro/raddr_in[1]``, saw 324.5 ps of
       slew at SS in the third trial, past the end of the kit's tables (320 ps), and the macro
       views carry no transition limit, so no check flags it. The cause is the routing of that
       net, not the hold cells.
     - minor
     - Closed in release 2.2. The macro views' tables end at 227 ps, not at the standard cells'
       320 ps, and release 2.1's layout had 47 macro inputs past them at SS (run slew-01). The
       views that the ECO's repair and sign-off read carry a 217 ps limit on every input
       (specification, Macro input slew), and the ECO repaired the 103 nets over 200 ps.
     - Sign-off electrical check at SS, TT and FF; ``make macro-slew``; runs slew-01 and eco-02.
   * - 46
     - The scan section said that paths from ``scan_in`` are blocked in functional mode, but the
       SI pins' checks are timed there and sign-off reads their hold.
     - minor
     - Text corrected (specification, Modes and scan).
     - Sign-off slack, both modes.
   * - 47
     - The integration notes gave release 2.0's port figures and said the ports were unchanged.
     - minor
     - Notes updated for release 2.1 (integration notes, Changes in release 2.1).
     - ``make view-check`` on release 2.1.

Release 2.2: macro input slew, the ECO and the integration trial
=================================================================

Release 2.2 is a functional ECO on release 2.1's routed block with an SRAM input slew limit, a new
bench run and an integration trial of the hand-off views (specification, Macro input slew and
Release 2.2 ECO). The change was reviewed against the requirements and the specification by
reading the change and the sign-off command's report on the ECO's layout, and by runs of the
review's own in scratch copies: a planted fault in a copy of release 2.2's RTL, ``make bench`` as
committed, the scan shift and hold cell checks on the ECO's layout, the floorplan check on the
ECO's DEF, a timer session at the macro inputs, and a cell-by-cell comparison of the ECO's DEF with
release 2.1's. It reported four serious findings and eleven minor ones. Rows 48 to 51 are the
serious ones; the minor ones that changed a file or stay open follow. Row 45 is closed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 30 27

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - 48
     - Run meets could not catch Multiple Header Recording Enable set one cycle late. A copy of
       release 2.2's RTL whose room takes a set one cycle late and a clear on time passed all
       twelve runs, with the log of meets byte for byte the clean copy's: every timed write
       cleared the enable.
     - serious
     - The writes that clear ECRC Check Enable now set Multiple Header Recording Enable, and one
       more case has read-outs in the landing cycle of a set. The copy now fails phase 76, and
       release 2.1's RTL fails phase 65 as well.
     - Run meets; planted fault ``header_enable_set_late`` (``make bench-faults``).
   * - 49
     - ``make bench`` simulated release 2.1's RTL, so it failed run meets with 9 failures and
       make exit 2 after the new run was added.
     - serious
     - ``make bench`` runs on the patched copy of release 2.2's RTL. The bench and its case files
       are release 2.2's verification of its RTL, not a change of the frozen design, so they stay
       in tb/ and tests/cases, and release 2.1's RTL and flow scripts stay as they are.
     - ``make bench`` in a clean clone (run release-2.2).
   * - 50
     - The ``[frozen]`` table kept only the ports, pins, pin order and outline, while the
       specification says the ECO keeps the placement, clock tree and routes. It passed with 604
       cells added, 447 resized, 84 moved and 2,586 nets rerouted, and would have passed a moved
       clock buffer.
     - serious
     - The table keeps the clock tree too, with the two new flops as its only exception, and goals
       bound the ECO at no removed cell, 84 moved cells and 2,586 rerouted nets. With the clock
       tree kept and no exception the check failed on the two new sinks.
     - Sign-off frozen and goals (run signoff-08).
   * - 51
     - The ECO's routed repair, which reads the same macro views, put 429 buffers on 428 nets and
       7 more in a second round, all on macro nets that met the limit, at the router's 60 % aim.
       The specification said that only the nets near the limit were opened to the repair and that
       the routed step repairs hold, and it counted six gates where the ECO adds seven.
     - serious
     - The specification now states what the routed repair adds and why (three pins over a limit
       on its own extraction), with the cost: 436 of the ECO's 604 cells, within the 1 % target.
       The layout stays, since holding the other nets through that repair would also bar its hold
       buffers from them. Counts and the flop names corrected.
     - Run eco-02 (the buffers in the macro inputs' fan-in, 182 before and 735 after).
   * - 52
     - The 10 ps margin was argued from the gap between the flow's extraction and sign-off's, but
       sign-off judges the 217 ps limit on its own extraction, so that gap bears on the ECO's
       200 ps threshold and not on the limit; and the limit at SS rests on a typical-only view.
     - minor
     - Text corrected: the margin keeps a pin inside the tables when another extraction, such as
       the chip's, reads it slower, the threshold covers sign-off's gap, and the limit at SS is an
       estimate (specification, Macro input slew).
     - Sign-off electrical (every macro input at most 130.9 ps at SS).
   * - 53
     - ``make floorplan-check`` always read release 2.1's placed DEF, so the step of ``make
       signoff`` that names the release layout judged release 2.1.
     - minor
     - The check takes the DEF to judge, and ``make signoff`` names the ECO's. On it all six items
       pass, with chains of 163 to 1,114 flops.
     - ``make floorplan-check FLOORPLAN_DEF=build/eco/final.def``.
   * - 54
     - Run eco-02 named chain 10 for the new flops, from an earlier version of the ECO; they are on
       chain 14.
     - minor
     - Record corrected.
     - ``make scan-shift`` on the ECO: 17 chains, 0 mismatches.
   * - 55
     - ``make bench-faults`` counted a fault as caught by new failure lines alone and never required
       the clean copy to pass.
     - minor
     - The target now fails unless the clean copy prints BENCH PASS.
     - ``make bench-faults``.
   * - 56
     - Run meets times each register write by a landing latency of 16 core cycles measured on the
       RTL, since the interface gives no latency from a ring write to the cycle in which it
       applies. Its line on the enable's landing is printed, not compared, and the planted fault
       ``room_after_write`` fails by a time-out rather than by a compared value. No planted fault
       moves the flit check's DLPE against the other events of one cycle in meets (run errors has
       one).
     - minor
     - Closed by the change for the 1.1 GHz grade: the landing follows the interface's rule at any
       period and is compared with its window, ``room_after_write`` fails on a status read, and
       ``dlpe_order`` moves the DLPE (section The bench at any core period).
     - Run meets; ``make bench-faults``.
   * - 57
     - The integration trial passes on the guided routes alone. On the global router's own plan 29
       M6 and 25 M7 nets of the stacked pair leave their tracks. MY and R180 copies and pin nets are
       not routed, only the minimum and wide-metal spacings are checked, and the trial cannot see
       an abstract that leaves other tracks open (the track check of ``make handoff`` does).
     - minor
     - The global route's result is printed on every run and listed as open; the integration notes
       tell the chip to guide its nets across a copy.
     - ``make handoff`` (run trial-01).
   * - 58
     - The new flops' clock leaf is chosen by the name pattern of the ungated ``core_clk``
       leaves.
     - minor
     - None needed: the sign-off command's equivalence and rtl checks prove the flops' clock.
     - Sign-off equiv and rtl.

The review found the RTL patch in line with the specification and the interface (a start is
decoded exactly two cycles after it is served, through registers on the free clock), the gate-level
edit proved equal to it (17,970 of 17,970 registers), the limit on all 2,758 macro inputs with every
slew-indexed table of both views ending at 227 ps, the trial's offsets in line with the integration
notes, and these figures against release 2.1 on the macro inputs in its own timer session: setup at
SS +59.4 ps (``g_bank[0]/wd_in[216]``) against +88.2 ps, hold at FF +5.1 ps against +5.2 ps with
the macros' 50 ps requirement included.

The bench at any core period
============================

The change for the 1.1 GHz grade states in the interface when a ring access takes effect, makes run
meets align its timed writes from the two clock periods by that rule and compare each landing with
it, runs the planted faults at 1.0 and 0.909 ns, and times release 2.2's layout at 909 ps (run
speed-01). It was reviewed against the requirements, the specification and the interface by reading
the change, by simulations of scratch copies of the bench and of release 2.2's RTL with faults at
28 pairs of clock periods, by a timer session on the crossing of the routed block, and by checking
the baseline's tables against the sign-off command's report. The review found four serious faults
and ten minor ones. Rows 59 to 62 are the serious ones.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 30 27

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - 59
     - The interface's rule counted the core edges from the pins as if the toggle reached the
       synchronizer at the ring edge. On release 2.2's layout at SS the ring clock's insertion and the
       toggle's wire bring it 95 ps before the core clock reaches the flop, so about 9 % of phases
       apply a write one cycle earlier than the rule said: a copy whose synchronizer clock is 95 ps
       late fails run meets at 0.909 ns with 19 landings at K+3.
     - serious
     - The interface and the specification count the toggle's arrival at the flop, Δ after the ring
       edge, with the flop's setup and hold window, and give Δ of release 2.2's layout and the windows
       that follow (11 to 12 cycles at 1.0 ns, 12 to 13 at 909 ps). The bench's window is K+3 to
       K+5, and its simulator landing must be K+4, as the zero-delay rule gives.
     - ``make speed-baseline`` (the crossing's offset at SS and FF, run speed-01); run meets.
   * - 60
     - The rules for a read's sampling cycle, for masks and for the removal of the header log's head
       were checked by no case: copies whose response register samples a cycle late, whose masks take
       a write a cycle late, or whose head leaves a cycle early passed all twelve runs.
     - serious
     - Run meets has timed cases for a status read, an Uncorrectable Mask write and a head removal,
       each against a poisoned read-out in the cycle before, in and after its landing. The three
       copies are planted faults now and fail phases 79, 82 and 85.
     - Run meets; ``make bench-faults`` (11 faults at 1.0 and 0.909 ns).
   * - 61
     - The bench was not right at any period: with its time-only watchdog it failed at a 1.25 ns
       and a 2.0 ns core clock, and at 0.3 ns no post could land a write 32 cycles ahead.
     - serious
     - The watchdog fires once both 60,000 cycles and 60 us have passed, and an alignment whose
       post lands later than its distance posts at once and holds the schedule until the landing.
       Run meets passes at core periods of 0.3, 0.5, 0.8, 0.909, 0.95, 1.0, 1.25 and 2.0 ns with the
       ring at 2.5 ns. With the core at 1.0 ns and the ring at 3.0 or 5.0 ns it still ends on the
       watchdog (it needs 64,557 and 94,813 cycles), which is listed.
     - Run meets at those periods (run speed-01).
   * - 62
     - The landing check resolved only 2 of its 26 cases to one cycle, and a copy with a three-flop
       synchronizer (a landing at K+5) was reported as K+3 in phase 64, because the count's
       correction for the TLP's own ECRC entry came from the model.
     - serious
     - The correction follows the ECRC verdict on the TLP's own descriptor, which also bounds the
       landing to one side of the TLP's start. Six more cases with read-outs through the landing
       cycle give each step of the TLP an exactly resolved set and clear, and the verdict resolves the
       two cases at the TLP's start: 10 of the 32 landings are exact. The other 22, without a
       read-out in the landing cycle, still read K+4 or K+5, by their design.
     - Run meets; the copy now reads K+5 in phases 52, 64 and 75 to 93.
   * - 63
     - The slot check, the edge grid check and the case-file checks were never seen to fail.
     - minor
     - ``make bench-check-cases`` runs five committed bad cases (bench and case-file patches), and
       the landing checks run it. The race guard of the predictor never triggered at the periods
       tried; it stays, and no case shows it.
     - ``make bench-check-cases``.
   * - 64
     - The bench ran the grade at 910 ps, since both halves of 0.909 ns rounded to 455 ps.
     - minor
     - Each cycle is two halves in whole ps that add to the period (454 and 455 ps).
     - The bench's CLOCKS line: 909 ps.
   * - 65
     - The specification said that the response is stable for two ring cycles before the ring half
       sees the acknowledge, which does not hold at 909 ps (five core cycles are 4.5 ns). The ring
       node's comment says the crossing is bounded at one ring period, the constraints one core
       period.
     - minor
     - Text corrected (specification, Ring node). The comment is in release 2.2's frozen RTL and
       stays.
     -
   * - 66
     - The baseline put four clock gate enables among the register paths, whose gate sits 118 to
       139 ps ahead of the launch registers in the tree, and their skew into the means.
     - minor
     - A class of its own, and no tree skew for it.
     - ``make speed-baseline`` (run speed-01).
   * - 67
     - Run speed-01 counted the launch register into the depth, gave the worst paths' skew as within
       5 ps, and its south-input arithmetic left out the capture clock's 40.8 ps before the budget's
       reference and the 17.1 ps setup.
     - minor
     - Record corrected.
     - Run speed-01.
   * - 68
     - The sign-off run that the baseline read used an earlier design file of the grade, which still
       named the 1.0 GHz constraints as its flow's.
     - minor
     - The grade's timing ran again on the committed configuration (``--out
       build/signoff-fast-timing2``), with the same figures, and the baseline reads it.
     - Run speed-01.
   * - 69
     - The hold record counts the ECO's 26 hold cells as placed after detailed routing.
     - minor
     - Stated (README, hold record).
     - ``make hold-record``: 5,759 cells.
   * - 70
     - The status table and the README cited a row and a section that did not exist yet.
     - minor
     - Fixed.
     -
   * - 71
     - The baseline's unit pairs were sorted by total negative slack under a title that said worst
       slack, and an endpoint at exactly 0 ps would have fallen in no bin.
     - minor
     - Title corrected; each bin holds its upper end, and a positive slack among the failing
       endpoints stops the script.
     - ``make speed-baseline``.
   * - 72
     - Release 2.1's RTL fails run meets in phase 65 with a landing reported at K+6, which blames the
       write for release 2.1's header log, which applies Multiple Header Recording Enable one cycle
       late.
     - minor
     - None: the run fails, as it must, and the other failures name the log.
     - Run meets on release 2.1's RTL (run speed-01).

Run meets now takes 58,798 cycles at 1.0 ns and 63,679 at 909 ps, 2 % under the watchdog's 60,000
cycles at 1.0 ns and 58.8 us of its 60 us, so any further case needs something else trimmed. Only the
Uncorrectable Mask and the Uncorrectable Error Status read are timed; the Correctable Mask, the
severity and the control enables are not. The planted fault ``mask_write_late`` also fails the case
in which the error comes a cycle after the landing, which was not traced.

Release 3.0: the plan of the 1.1 GHz grade
==========================================

The plan of release 3.0 (specification, Release 3.0: the 1.1 GHz grade) was reviewed before any RTL
changed, against the requirements, the specification and the interface, with runs speed-01 and
speed-02 as its evidence. The review worked each class of the plan, the budgets and the crossing by
hand from those records, mapped release 2.2's credit check and a rewrite of it onto simple gates in
an open synthesis (86 against 60 gate levels, 5,115 against 5,775 cells), and compared the two in a
random co-simulation of 400,000 cycles without a mismatch, which is no proof. It ran no layout, no
sign-off and no synthesis of the start finder's closed form. It stopped with five serious faults and
five minor ones. Rows 73 to 77 are the serious ones.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 30 27

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - 73
     - The SRAM input slew step holds every net but those over 200 ps and expects that a net which
       meets the limit gets no buffer. Release 2.2's ECO ran the same scheme, and it did not hold
       there. After 117 buffers on the 103 targeted nets, the routed repair's own extraction found
       three pins over a limit and then buffered every macro net over its 60 % aim (130 ps), which
       came to 429 buffers on 428 nets and 7 more, all on nets that already met the limit (run
       eco-02). The plan repeats the step at four stages, and no trial has run any of them. It also
       leaves the order against hold repair open. If the other nets stay held through the hold
       repair, the macro inputs cannot get the hold cells they need for their 50 ps of hold (824 in
       release 2.1). If they are released, HB1xp67 to HB4xp67 cells go onto macro nets of 135 to
       217 um after the only step that looked at their slew, and in the routed stage nothing looks
       again before sign-off.
     - serious
     - The limit is read in two stages of their own and nowhere else. After placement every net over
       170 ps on the placement estimate is repaired with the rest held. After detailed routing,
       after the routed setup and hold repair on the kit's views, every net over 200 ps on extracted
       wires is repaired with the rest held and routed again, and the stage lists every macro input
       once more. The routed repair never sees the limit, so it adds no buffer for it. Each stage
       logs the nets and cells it took.
     - A trial of the whole flow at 909 ps with the step, which counts the buffers in the fan-in of
       the 2,758 macro inputs stage by stage as run layout-15 did, followed by ``make macro-slew``
       on both extractions and sign-off's electrical check at SS, TT and FF.
   * - 74
     - The descriptor path into header queue bank 0 is left to the flow as "measured", because no
       endpoint there is under 40 ps on the routed trial. That trial ran without the slew repair.
       Bank 0's write data reached 294.6 ps (AO32x2 gates 135 to 150 um from the bank) and the data
       buffer's read address 294.3 ps (one BUFx5 over 217 um). Both are past the 227 ps end of the
       macros' tables, so the macro setup inside those slacks is extrapolated (run speed-02). The
       planned repair puts a buffer on exactly these 83 nets, and a gate level costs 30 to 40 ps at
       SS. Release 2.2's layout carries that repair, and there the same class is at −31.6 ps at
       909 ps, with 98 macro inputs under 50 ps (run speed-01). No figure shows that the margin
       over 40 ps survives the repair.
     - serious
     - The trial was repeated with both stages (run speed-03), and its path classes are read on the
       flow's extraction, with sign-off's slack and electrical checks on release 3.0's layout.
     - The repeated trial's path classes (``scripts/path_classes.tcl``) for bank 0's write data
       and the data buffer's read address, and sign-off's slack and electrical checks on its
       layout.
   * - 75
     - The south inputs are left to the flow at +10.6 ps, which lies inside the 10 to 20 ps that
       the plan itself calls too thin. The trial also never checked their hold at FF against the
       10 ps floor, and the two bounds work against each other. Of the 229 ps inside the cycle,
       the capture register's early clock takes 40.8 ps and its setup 17.1 ps, which leaves about
       171 ps at SS for the input buffer and hold cells. Release 2.2 had 183.4 ps of cells there,
       with +23.0 ps of hold at FF (run speed-01). Cell delay at SS is about 1.7 times that at FF
       (the tree's 251.7 against 149.5 ps), so taking 13 ps out at FF brings hold down to the floor
       and setup up to only about +7 ps. The routed repair aims the ports at 18 ps on the flow's
       extraction, which leaves about +4 ps of setup. By the same ratio, the trial's +10.6 ps
       implies about +8 ps of hold at FF, which is under the floor, unless its tree moved the
       capture clock. All of these are estimates.
     - serious
     - A margin of 8 ps in place of 20 before routing was tried and changed no cell: against the
       tree's estimate at FF the capture flop's clock comes 26.5 ps after the budget's reference,
       so hold needs 39.4 ps of cells there, one HB4xp67 gives 35.0 ps and the repair adds an
       HB3xp67 (run speed-03). Nor did a routed repair that keeps 15 ps of setup in hand. Both are
       left out, and the south ports' setup at SS and hold at FF are reported side by side
       (``make speed-baseline``) on release 3.0's layout, where sign-off's figure decides.
     - Sign-off's setup at SS and the project's port hold check at FF on the trial and on release
       3.0's layout, port by port.
   * - 76
     - The plan states that the cycle in which a ring write applies cannot move. That cycle is set
       by the layout's Δ, however, and the plan measures Δ only after routing. With 36 ps of setup
       and 52 ps of hold at the synchronizer flop, the interface's bound keeps the window at cycles
       12 to 13 at 909 ps only while Δ stays between −176 and +645 ps. At 1.0 ns it keeps cycles 11
       to 12 only between −448 and +464 ps. The constraints bound the toggle's path only to one core
       period, without clock latency. With release 2.2's ring insertion of 86 ps and core insertion
       of 240 ps at SS (run speed-01), a layout that meets them can reach a Δ of about +755 ps and
       land a write in cycle 14 at 909 ps and in cycle 13 at 1.0 ns. Release 2.2's Δ of −126 ps also
       leaves only 50 ps of core insertion before the earliest write at 909 ps moves to cycle 11.
     - serious
     - Release 3.0's Δ is measured on its routed block at SS and FF (``make speed-baseline``), and
       the interface gives release 3.0's Δ with its landing cycles at both periods. A bound on the
       toggle's path in the constraints was not added, because it would change the 1.0 GHz
       sign-off's constraints too.
     - The crossing table of ``make speed-baseline`` on release 3.0's layout at SS and FF, and run
       meets at 0.909 and 1.0 ns.
   * - 77
     - The area budget takes 573 um² from the 13,710 um² limit, which is release 2.0's target, but
       the requirement sets 45 % at RTL freeze on an outline that never grows. On the fixed core of
       54,992 um² that allows 13,163 um² of standard cells, which leaves 25.7 um² over release
       2.2's 13,137 um² (run speed-01). The two RTL changes are planned at about 150 um² and up to
       250 um², which puts the freeze at 45.7 %. Using the full 573 um² would read 46.0 %. The
       routed trial already placed at 47.8 %, against release 2.2's 47.41 %, and the start finder's
       new XOR trees sit in the west part, which is congested.
     - serious
     - None in the design. The outline is fixed since release 2.0's freeze and cannot grow. This
       release's requirement reports the scan netlist at freeze against 45 % of the fixed outline
       (13,163 um²) and holds it to the specification's 13,710 um², and ``make area-vt-check``
       reports both. Release 2.2's RTL synthesized at 909 ps already takes 13,214.5 um² (45.09 %).
     - ``make area-vt-check`` on the synthesized scan netlist of release 3.0's frozen RTL, and
       overflow on the global routes of the trial with both changes.
   * - 78
     - The closed form of the start finder assumes that every stage moves the register over three
       DWs. For a beat with index 3, stage 8 moves it over DWs 9 and 10 only, because beat 3 ends
       after DW 10. In that stage DW 11's compare bit stays 0 and no open TLP's compare can be taken
       at DW 11. A closed form with a single three-DW matrix would form a wrong carried register on
       every beat 3, and with it the ECRC result of every checked TLP that is open across a flit's
       last beat.
     - minor
     - The change selects the two-DW or three-DW form by the beat index, as the current function
       does through its limit.
     - The equivalence checker on ``rxc_tlp_parser_chain`` against release 2.2's, and bench runs with a checked TLP
       open across beat 3.
   * - 79
     - The class at +34.0 ps is named the open TLP's ECRC compare, and the plan turns down a
       two-cycle compare that would move the result to *R* + 8 and add about 70 flops. In release
       2.2's ECRC unit the compare is already split by a register after the 1-DW and 2-DW steps.
       The path from ``ec_open`` or ``ec_digest`` to ``ecrc_bad`` is the rank count over the 16
       digest marks, followed by the slot compare and the OR of the result, so a change to the
       compare would not shorten it.
     - minor
     - The plan names the class as the rank path over the digest marks and leaves it to the flow.
     - The cells of that path in the path class report of the next trial.
   * - 80
     - The swap back to LVT after routing takes every SLVT cell whose paths keep 20 ps without it.
       Taken cell by cell, this breaks paths that hold several such cells. Take a path at +35 ps
       with five SLVT cells, each worth about 6 ps (19 % of a gate at SS). Each one alone leaves
       29 ps, so all five are swapped and the path ends near +5 ps.
     - minor
     - The swap stage is dropped from the plan. The repair's own Vt choice stands, and
       ``make area-vt-check`` holds the routed block to the plan's 20 % budget.
     - The swap stage's log of slack before and after on the changed paths, and sign-off's slack at
       both periods.
   * - 81
     - The power budget gives no figure for the start finder's closed form, and the trial's power
       was not measured (run speed-02). At the flit CRC's density of 6.2 mW for 1,234 um² of XOR
       logic (run area-power-01), 250 um² more of XOR trees that switch on every beat costs about
       1.2 mW. Adding the credit change's 0.5 mW brings release 2.2's 63.0 mW to about 64.7 mW,
       against the 65.5 mW goal, before counting the trial's SLVT share of 12.4 % against 4.8 %
       and its extra repair cells. This is an estimate.
     - minor
     - The workload's cell power at both periods is measured by the sign-off command on release
       3.0's layout, and the plan's table gives the changes' estimates.
     - Sign-off's power check at 909 ps and 1.0 ns on the trial and on release 3.0's layout.
   * - 82
     - The credit change counts 32 data and 32 header compares. Slot *j* has only 2^\ *j* distinct
       subsets of earlier slots, which makes 15 data compares, and each header compare is against
       a constant from 1 to 4. The cell and area estimate therefore reads high.
     - minor
     - The change builds only the distinct compares, and its area is taken from synthesis.
     - A synthesis of ``rxc_credit`` with the units kept apart, before freeze.

Release 3.0: the release review
===============================

The change of release 3.0, from release 2.2's RTL patch merged into ``rtl/`` to the layout of run
speed-04, was reviewed against the requirements, the plan and its review, by reading the change, its
constraints, flow, sign-off configurations and run records, by sourcing the constraints before and
after the change with stub commands (the effective commands are release 2.2's but for the period
and the bounds that follow it), by random comparisons of each RTL rewrite with release 2.2's code
(160,000 calls of the start finder's stage function, 200,000 cycles of the credit unit with resets
and link starts, no mismatch and no proof), by a monitor on the workload's ports at both periods,
and by reading the grade's sign-off run while it was writing. It ran no layout, sign-off, synthesis
or equivalence job. It found no fault in the two RTL rewrites, four serious faults and six minor
ones. Rows 83 to 86 are the serious ones.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 30 27

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - 83
     - The busy window of the 1.1 GHz grade (``signoff/rxc_fast_busy.toml`` lines 11 to 14) keeps the
       1.0 GHz window of 150 to 4150 ns and states that it lies inside the line-rate stream at either
       period. The workload's case files are timed in core cycles, so the stream shrinks with the
       period. A run of the bench's workload with a monitor on the ports (the simulator, RTL, seed 1) gives a
       continuous ``phy_rx_valid`` from 105.9 to 3828.3 ns and ``sw_data_valid`` from 121.4 to
       3843.7 ns at 0.909 ns, against 111.5 to 4206.5 ns and 128.5 to 4223.5 ns at 1.0 ns. The last
       306 to 322 ns of the 4000 ns window, about 8 %, are therefore past the stream at 909 ps. The
       grade's busiest-window cell power (goal 77.1 mW) and its IR drop are averaged over that tail
       and read low.
     - serious
     - The window is scaled by the clock period to 140 to 3770 ns, with the same clearance at both ends
       as the 1.0 GHz window.
     - ``signoff run signoff/rxc_fast_busy.toml --only bench,placement,power,ir,goals`` with the new
       window, and a check that the window lies inside the stream that the bench reports at 0.909
       and 1.0 ns.
   * - 84
     - The south inputs are the release layout's worst setup path, and the hold repair, not the
       logic, sets them. In the sign-off run of ``signoff/rxc_fast.toml`` now writing
       ``build/signoff/rxc_fast`` (its func timing tables at SS and FF, read before the run ended),
       ``dl_tx_next_seq[8]`` to ``u_acknak.tx_next_seq_q[8]`` has +4.8 ps of setup at SS and +29.4 ps
       of hold at FF on the same D pin, against the ports' 10 ps floor. The flow's final report shows
       six cells ahead of the flop on that path. Three are BUFx4 (``hold20054`` to ``hold20056``,
       29.2, 30.4 and 30.5 ps at SS) from the routed port repair, which aims the ports at 6 + 12 ps
       (``flow/post_detail_route.tcl`` line 7). The other three are two SLVT BUFx3 and one HB1xp67.
       The plan's table (specification, section Release 3.0: the 1.1 GHz grade, row south inputs)
       states that the input hold repair no longer puts two HB4xp67 on this path of 229 ps, and the
       same section calls a margin of 10 to 20 ps too thin for a release.
     - serious
     - Not taken for this release. The path meets at sign-off, and a new layout for a port repair
       aim that the flow's extraction reads differently here from release 2.1's record (see the
       specification, Clock tree and hold repair) needs its own trial. The plan's row is corrected,
       and the south inputs are listed open with their figures.
     - Sign-off slack at SS and hold at FF, port by port for ``dl_tx_next_seq`` and ``dl_tx_ackd_seq``
       (``make speed-baseline`` and ``make routed-timing``), on the next layout.
   * - 85
     - The hand-off timing views' constraints no longer stand alone. Release 2.2's
       ``constraints/rxc_views.sdc`` created both clocks itself. Now it and
       ``constraints/fast/rxc_views.sdc`` hold only ``set core_period`` and
       ``source constraints/rxc_views_mode.tcl`` (line 3 of each), while ``make handoff`` copies the
       mode file to the top of the hand-off folder and the grade's SDC into ``fast/``. Sourced from a
       copy of the hand-off folder's layout in ``tclsh`` with stub commands, both views SDCs stop at
       ``couldn't read file "constraints/rxc_views_mode.tcl"``, where release 2.2's copy gives both
       clocks. The functional SDCs of both grades fail the same way on ``rxc_func_mode.tcl``.
     - serious
     - ``make handoff`` writes every SDC of the hand-off folder flat (``scripts/flatten_sdc.py``),
       keeping only the source of the sign-off command's SDC helper, which the top provides too.
     - A hand-off check that reads every SDC of ``build/handoff`` and ``build/handoff/fast`` from an
       empty folder, with the Liberty models, and fails on any source or read error.
   * - 86
     - The crossing's landing cycles are not given for release 3.0. Design review row 76 was closed
       on the fix that the interface gives release 3.0's Δ with its landing cycles at both periods,
       and the plan (specification, section Release 3.0: the 1.1 GHz grade, Layout) says the offset
       is measured on the routed block and given in the integration notes. No commit after 5563022
       changes the interface or the integration notes. The interface (section When an access takes
       effect) still gives release 2.2's Δ of −126 to −55 ps and a table headed as release 2.2's
       layout, and it says that a later layout's window must be taken from its own figures. The
       range check in ``make speed-baseline`` (−176 to +464 ps) only fails a layout outside the
       range and records no figure.
     - serious
     - The interface gives release 3.0's Δ (−116 to −39 ps from ``make speed-baseline`` on the
       grade's sign-off parasitics) with its windows, 11 to 12 at 1.0 ns and 12 to 13 at 909 ps,
       and the integration notes give the same.
     - ``make speed-baseline SPEED_SIGNOFF=build/signoff/rxc_fast`` on the release layout, and run
       meets at 0.909 and 1.0 ns against the documented window.
   * - 87
     - At commit 6660e8d ``make handoff`` failed on the 1.1 GHz grade's models. The shell loop passed
       ``$$lib`` into ``handoff_libs``, so the shell read ``$lib_nldm_211120`` as an empty variable.
       ``build/handoff/fast/handoff_slow.log`` ends with ``asap7sc7p5t_AO_LVT_.lib.gz can't be
       read``, and ``rxc.gds``, the constraint copies, the rule check and the integration trial were
       never reached. Commit 042197d replaces the loop with one call a corner. Nothing yet checks
       the grade's models, since ``make view-check`` compares only the 1.0 GHz views with the routed
       block.
     - minor
     - ``make handoff`` at the fixed commit wrote both grades' models, and the trial passed. The two
       grades' models came out byte for byte the same, since a model holds no clock period, so
       ``make view-check`` on the 1.0 GHz models covers both.
     - ``make handoff`` and ``make view-check`` on the release layout, both grades.
   * - 88
     - The project's front page no longer matches the build. Its sections Releases and The 1.1 GHz
       grade say that ``make layout`` at any later commit still builds release 2.1's routed block for the
       ECO, that the grade is signed off on release 2.2's layout as it stands, and that nothing of
       release 2.2's build changes. Since commit 1786387 ``make layout`` builds release 3.0 at
       909 ps, the ECO stage is retired, and ``signoff/rxc.toml`` judges release 3.0's layout.
       Its section Targets and results still gives release 2.2's figures, and nothing says that
       release 3.0 is not signed off.
     - minor
     - The front page describes release 3.0, its figures and what is open.
     - Reading of the front page against ``scripts/signoff.sh`` at the release commit.
   * - 89
     - Run synth-02 states that the layout's repair closes the synthesis worst path (−151.8 ps,
       ``u_capture.index_b`` to ``u_data_buffer.candidate_slot``) and cites run speed-04. There is
       no record of run speed-04 and no row for it in the table of runs.
     - minor
     - Run speed-04 records release 3.0's layout and has its row.
     - Reading of the run records against the table of runs.
   * - 90
     - Neither SRAM input stage fails when nets stay over its threshold. On the current build the
       routed stage took 87 nets from up to 295.9 ps with 87 cells and ended with ``worst 200.1 ps
       after the repair, 1 nets over 200 ps`` (``5_2_macro_inputs.log``), and the flow went on.
       The net is still under 217 ps, and the sign-off electrical check holds the limit.
     - minor
     - Each stage fails when a macro input is left over the 217 ps limit after its repair, and the
       routed stage was seen to fail with a limit of 100 ps.
     - The routed stage's log on the next layout, and sign-off's electrical check at SS, TT and FF.
   * - 91
     - The plan states that SLVT is never used for hold cells. The release layout
       (``build/layout/final.def``) has 13 cells named by the hold repair on SLVT masters (10
       BUFx3_ASAP7_75t_SL and 3 BUFx2_ASAP7_75t_SL), two of them on the south input path of
       row 84. Setup repair resized them after insertion, which the plan does not allow for.
     - minor
     - The plan says that a hold cell may be resized for setup by a later repair, and names the count.
     - ``make area-vt-check`` with a count of SLVT cells among the hold cells.
   * - 92
     - The two RTL rewrites are said to be proved equal to release 2.2's RTL unit by unit, but no
       run record keeps those proofs, and the design review's Status of the checks still lists
       release 2.2's equivalence only. The credit rewrite is equal only while ``request_class``
       has at most one bit set. That holds from the first clock edge, because the register is loaded
       every cycle, but a combinational comparison with that register free would not prove it. A
       random comparison of each rewrite with release 2.2's code found no mismatch (160,000 calls of
       the start finder's stage function over all four stages and beat indices, and 200,000 cycles
       of the credit unit with resets and link starts), which is no proof.
     - minor
     - Run synth-02 records both unit proofs against release 2.2's RTL, each after reset, and states
       the credit rewrite's reliance on ``request_class`` having at most one bit set from the first
       clock edge.
     - ``make equiv-units`` on release 3.0's netlist, and the checker's unit proofs against release
       2.2's RTL, recorded.

The verdict alignment across a link drop
========================================

The start finder's checks on the verdict alignment assumed that every flit taken gets a verdict.
A flit whose beat 3 is followed by ``dl_link_up`` = 0 at the first or second edge after it gets
none (specification, Link state), and row 33 qualified only the gate's stall check by the link.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 30 27

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - 93
     - Link up, flits back to back, ``dl_link_up`` sampled 0 at the second edge after flit *k*'s
       beat 3, with beat 0 of flit *k* + 1 taken at the first edge. Flit *k* gets no verdict, and
       when that beat 0 reaches stage 3 of the start finder the check that every earlier flit has
       its verdict fails, at 1.0 and 0.909 ns, although the input is legal and every output that
       follows is right. The chain's other checks and the parser's, the data buffer's included,
       hold on a cut flit.
     - minor
     - The check holds while ``link_up`` is high, as the stall check of row 33 does. No beat is
       taken while it is low, and it stays low for at least 32 cycles, so the check is as strong
       as before on a link that stays up. The assertion alone changes, and no gate.
     - Bench run dropedges, a run of the project's own (``make bench-own``): drops at the first,
       second and third edge after a flit's beat 3, with the next beat 0 taken or late, in
       directed and mixed traffic, each followed by a new link's traffic. ``make
       bench-assert-cases`` puts the unqualified check back and must see the run fail on it at
       both periods.

Status of the checks
====================

Release 3.0 ran every check of the sign-off command at both grades on its routed block (run
signoff-09): the bench, gate-level simulation, coverage (100 % of lines, 99.27 % of branches),
mutants (29 of 30 and 19 of 20, with mutants 16 and 102 surviving as before), equivalence of the
routed netlist with release 3.0's RTL, crossings, the frozen ports, pins, pin order and outline,
timing, electrical limits, power, drop, drc and lvs, all passing. The two rewritten units were
proved against release 2.2's RTL (run synth-02). Release 3.0.1 changes one assertion (row 93):
its synthesis and layout are release 3.0's byte for byte, and the project's own run dropedges
passes in the simulator at 1.0 and 0.909 ns (run bench-01). The table below gives the state of
each check as release 2.2 left it.

The checks below ran on release 2.2's RTL (release 2.1's with the ECO's patch) or on its routed
block (run eco-02, signed off in run signoff-08 and rebuilt in run release-2.2), unless the row
says otherwise. The bench rows include the change of run meets for any core clock period (section
The bench at any core period). Layout figures rest on the typical-only SRAM views and are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Check
     - Result
     - Open
   * - Top-level bench
     - All twelve runs pass under the sign-off command at 1.0 ns, with a line rate of 100 %, an
       Ack/Nak latency of 5 cycles and a descriptor drain of 100 % (run signoff-08), and again with
       the grade's 0.909 ns (run speed-01). In the simulator they pass at 1.0, 0.95 and 0.909 ns with
       the ring at 2.5 ns (run speed-01), and run meets also at core periods from 0.3 to 2.0 ns. Run
       meets drives the header queue's read-out and full-drop
       in the cycle of parser and DLPE events (row 18), and ECRC Check Enable written across a
       checked TLP with a bad digest in every cycle from its start to its ECRC result, and compares
       each write's landing with the interface's window; it also times a status read, a mask write
       and a head removal against an error in the cycles around their landing. Release 2.1's RTL fails run meets at 1.0
       and 0.909 ns. Eleven planted faults fail run meets at both periods with a compared value
       (``make bench-faults``), and the bench's own checks fail on their bad cases (``make
       bench-check-cases``). The project's own run dropedges (row 93) passes in the simulator at
       1.0 and 0.909 ns on release 3.0.1's RTL and ends on the start finder's check with that
       check put back as release 3.0 had it (run bench-01).
     - 22 of run meets' 32 landings read K+4 or K+5, by their design (row 62); the watchdog at
       ring periods of 3.0 ns and more (row 61); the sign-off command does not run dropedges,
       so no coverage or mutant figure includes it
   * - Coverage
     - passes: 100 % of lines and 99.3 % of branches (run signoff-08, and after the bench change)
     -
   * - Mutants
     - 29 of 30 caught, and 19 of 20 in the control logic (run signoff-08, and after the bench
       change)
     - Mutants 16 and 102 survive. No stimulus at the ports tells either apart (section The
       surviving mutants).
   * - Replay models
     - pass (specification, Replay protocol model) in a run of ``make model`` on release 2.0's tree.
       Neither release 2.1 nor release 2.2 moves where the parser meets the verdict, so the models
       are unchanged. They were not run again.
     -
   * - Equivalence
     - The ECO's routed netlist is proved equal to release 2.2's RTL (17,970 of 17,970 registers,
       run eco-02), and release 2.1's placed and routed netlists to its RTL, whole and unit by unit
       (run layout-14). The sign-off command's equiv and rtl checks pass on the routed block (run
       signoff-08).
     -
   * - Scan shift
     - passes on the ECO's routed netlist, 17 chains, 1,370 shift cycles (run release-2.2)
     -
   * - Reset X-check
     - all 12 control outputs stay known for 300 cycles of each domain after reset, on release
       2.2's RTL and on its synthesized netlist (run release-2.2)
     -
   * - Reset synchronizer unit bench
     - passes, 4,000 trials; its bad case (the frozen module) fails
     -
   * - Routed block
     - no router marker, no trunk wire off M6 and M7, no padding violation, no shape on a
       reserved track, every reserved track open in the abstract; every input port meets hold at
       FF by 18.5 ps or more (run release-2.2); sign-off slack, electrical, clocks, lvs and drc are in
       the README
     - the drc draws read 414 of the 589 windows (README, open items)
   * - Header log inputs
     - no input port reaches the header log's record, configuration or write inputs without a
       register, on release 2.2's RTL (``make header-log-inputs-check``); its bad case fails
     -
   * - Hold record
     - every endpoint's hold slack at FF by path class, with the ECO's routed block as the final
       stage and release 2.1's stages before it (run speed-01)
     -
   * - East inputs
     - every east and south input reaches a flop's D pin through buffers alone, or an inverter
       pair on ``sw_msg_ready`` (run layout-08, before the hold ECO of release 1.0; not traced
       again)
     -

The surviving mutants
=====================

Mutant 16 of the sign-off command's draw feeds one of the header log's four staging slots from an
inverted clock, so the slot loads at the falling edge in the middle of the cycle instead of at the
next rising edge. In the bench's zero-delay simulation no stimulus at the ports tells the two
apart, so the mutant stays listed as a survivor and no test is claimed for it. The design is not
changed for it. The reasons follow.

The two designs can differ only if the slot's inputs change between the falling edge and the next
rising edge, or if something reads the slot at that rising edge.

* The slot loads the record inputs chosen by the staging write pointer and the room, and its
  gate is enabled from the same signals. The pointer and the room are registers, and no input
  port reaches the record inputs, Multiple Header Recording Enable or the status write without
  a register in between (``make header-log-inputs-check``, which traces the flattened RTL from
  every input port and stops at registers and memories; its bad case, an input port ORed into
  the flit check's DLPE, fails it). Every input of the slot is therefore stable from just after
  one rising edge to the next, and the slot takes the same value at either edge.
* The staging queue reads only the slot at its read pointer, for the log RAM's write or for the
  head entry, and only in a cycle that starts with at least one entry held. Events are accepted
  only within the room, and the RTL asserts that the room never exceeds the free slots at the
  start of the cycle, so a slot that is loaded in a cycle is never the one that is read at the
  end of it. A slot loaded while the queue is empty is not read in that cycle either.
* The gate's other input, ``scan_en``, is 0 in functional mode (interface, Ports).

Loading half a cycle early is a timing change. It is not judged here, because the mutant is a
change of the RTL and never reaches a netlist.

Mutant 102 came into the draw with the RTL of release 2.0, whose new text moved the draw. It ties
the core reset to 0 in the reset term ``rst || link_start`` of the Ack/Nak unit's expected sequence
number, its predecessor and the Nak-pending flag, so that those three keep their values through a
core reset until the next ``link_start``. No stimulus at the ports tells it apart, so it stays
listed as a survivor and no test is claimed for it.

* The three registers are read only by the flit check's sequence compares and by the Ack/Nak
  schedule, and both act only on a verdict, that is on a flit captured after a ``link_start``.
* Every core reset is followed by a ``link_start`` before any beat is captured. The capture unit's
  ``link_up_previous`` is reset, so a link that is up at reset exit still gives a rising edge and
  a ``link_start``, and a link that is down gives one when it comes up, while capture drops every
  beat until then (specification, Link state).
* The south output flops have their own reset and take new values only on a verdict.

