ECO of release 2.2 on release 2.1's routed block
================================================

Release 2.2 is a functional ECO on release 2.1's routed database (specification, Release 2.2 ECO).
``make eco`` applies ``eco/rtl.patch`` to a copy of the RTL, synthesizes the copy for the
equivalence check, and runs one router session on release 2.1's ``6_final.odb`` at 4 threads,
followed by the flow's final report and GDS merge in the flow variant ``eco``. Release 2.1's
database is the clean build's, with the checksums of run layout-14.

Why the ECO
-----------

The bench run ``meets`` fails on release 2.1's RTL in nine checks from two faults:

* Phase 53, cycle 40589: ECRC Check Enable set one cycle after a checked TLP's start was served
  still marked it checked (descriptor 307 read ``...0530``, expected ``...0520``), and the Uncorrectable
  Status then read ``00081000`` against ``00001000``. The parser read the enable at the decode, two
  cycles after the serve (``rxc_tlp_parser_back.sv``, the lanes' checked flag). Phases 54, 65 and 66
  show the same at two cycles and for a clear.
* Phase 75, cycle 53075: a read-out in the first cycle after the write that cleared Multiple Header
  Recording Enable was still recorded although the log held an entry (header log status
  ``80000004``, expected ``80000003``). The room register had been worked out with the enable of the
  cycle before (``rxc_header_log.sv``).

On the patched RTL every run of the bench passes in both simulators, and five planted faults on
copies of it fail ``meets`` with their lines (``make bench-faults``).

The session
-----------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Macro inputs over 200 ps at SS or FF on the session's extraction
     - 103 nets, worst 302.3 ps
   * - Their repair, every other net held
     - 117 buffers on the 103 nets, 43 drivers resized
   * - Functional edit
     - 13 cells added (2 scan flops, 2 inverters, 2 ties, 7 gates), 35 pins moved
   * - Legalization with the padding rule
     - 4 cells of release 2.1 moved, by at most 1.0 um
   * - Detailed routing of the changed nets
     - no marker left
   * - Routed repair on extracted wires, as after the flow's routing
     - 3 pins over a limit on its extraction, then 429 buffers on 428 nets and 399 cells resized
       at the router's 60 % aim for macro inputs; 26 hold cells; 7 buffers in a second round
   * - Placed cells
     - 92,295, that is 604 (0.66 %) more than release 2.1's 91,691

The routed repair's own extraction, which prices coupling, found three pins over a limit that the
session's report did not show, and it then repaired every net over its aim as well. That cost 436
of the 604 cells. The buffers in the fan-in of the 2,758 macro inputs went from 182 (release 2.1)
to 735, that is the 117 of the targeted repair and the routed repair's 436, so every one of these
went onto a macro input net that already met the limit. It is within the 1 % target, so it stays,
and the specification says so. The two scan flops join chain 14 ahead of
``u_classifier.cor_status_q[1]``, which grows from 1,112 to 1,114 flops, and take that flop's
clock leaf. The abstract and the pin order file that ``make handoff`` writes from the ECO's layout
are byte for byte release 2.1's, and the rule check reads 0, 0 and 0.

What failed on the way
----------------------

* The first session read every macro input at its placement estimate (62 ps for a pin that
  extraction gives 302 ps), because the router's extraction annotates the timer only when told to,
  so it found no net to repair. The extraction step now does (tools notes).
* The room's new gates first took their own outputs as inputs: the loop that moves the room flops'
  loads also moved the new gates' pins, and the sign-off command's structure check found three
  combinational loops. The loop now skips the new gates.
* Two new cells had the names of their output nets, which no Verilog reader takes, so the sign-off
  command's netlist steps stopped. The cells were renamed.
* The new flops' names carried bare brackets, where the database's register names escape them, so
  the DEF's readers lost their pins and seven nets had no parasitics. The names now escape them.
* The flops first joined the chain of ``park_entry[14]`` and took its clock leaf, 185 um south of
  the enable flop beside which they stand. The scan path then ran 185 um each way with a 416 ps slew
  at that flop's scan input, and the clock leaf was stretched. They now join the chain of the
  nearest flop on an ungated ``core_clk`` leaf, 6 um away.
* The ECO's results are taken at the fixed 4 threads of ``tools/eco.mk``, since the router's
  results repeat at a fixed thread count. Two runs of the same session gave the same DEF and GDS
  files that differ, so runs are compared by their DEF and by the GDS's shapes.

Results
-------

The sign-off command's full run with ``--record`` on this layout (run signoff-08) gave
``SIGNOFF PASS rxc: 29 passed``. Its ``[frozen]`` figures are 604 cells added, 0 removed, 447
resized, 84 moved and 2,586 nets rerouted.

.. list-table:: Release 2.1 (run signoff-07) and release 2.2 (run signoff-08)
   :header-rows: 1

   * - Figure
     - Release 2.1
     - Release 2.2
   * - Setup WNS, func, SS / TT / FF
     - +19.17 / +156.4 / +197.5 ps
     - +19.17 / +156.4 / +197.8 ps
   * - Hold WNS, FF / TT / SS
     - +4.19 / +9.83 / +14.90 ps
     - +4.04 / +9.90 / +15.00 ps
   * - Slowest macro input, SS / FF, sign-off's extraction
     - 304.4 / 267.4 ps
     - 130.9 / 93.4 ps
   * - Placed cells, registers
     - 91,691, 17,968
     - 92,295, 17,970
   * - Cell area
     - 14,449.0 um²
     - 14,490.1 um²
   * - Cell power, whole workload run
     - 57.54 mW
     - 57.59 mW
   * - Static IR drop, VDD
     - 1.365 %
     - 1.365 %
   * - Clock latency and skew at the flops, SS
     - 261.3 ps, 29.8 ps
     - 261.4 ps, 29.5 ps
   * - Wire length
     - 1,056,716 um
     - 1,061,328 um
   * - drc markers in stock rules (command's own draw)
     - 122,182 in 14 rules
     - 122,477 in 14 rules

Not checked here: the busiest window's power and drop, the hand-off models, the routed timing
against the port floor and the drc windows outside the command's draw, which the release records
give (runs signoff-08 and release-2.2).
