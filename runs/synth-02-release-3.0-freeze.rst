Synthesis of release 3.0's RTL at freeze
========================================

Release 3.0's RTL freeze is release 2.2's RTL with its patch merged and the two rewrites of the
plan (specification, Release 3.0: the 1.1 GHz grade): the credit check decided in parallel and the
start finder's ECRC registers in closed form. Synthesis ran at the grade's 909 ps (``make synth``,
8 threads), and ``make area-vt-check`` read its netlist with the scan flops that the layout swaps in.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - Synthesis area (um², macros included)
     - Scan netlist at freeze (um²)
     - Of the fixed core
   * - release 2.2's RTL at 1.0 ns (release 2.0's freeze)
     - 77,479
     - 17,970
     -
     - 13,137
     - 44.95 %
   * - release 2.2's RTL at 909 ps (run speed-02)
     - 78,371
     - 17,970
     - 23,211.9
     - 13,214.5
     - 45.09 %
   * - release 3.0's RTL at 909 ps
     - 79,080
     - 17,970
     - 23,427.9
     - 13,430.5
     - 45.49 %

The scan netlist at freeze is reported against 45 % of the fixed outline (13,163 um²) and held to
the specification's 13,710 um²: ``PASS: 13430.5 um2 of cells at RTL freeze, limit 13710 um2``. The
outline has been fixed since release 2.0's freeze and does not grow. Of the 216 um² that release
3.0's RTL adds at 909 ps, the start finder's closed form takes about 227 um² and the credit check
gives back about 13 um² in the flat netlist (49.6 um² more with the unit kept apart), by the
rewrites' own synthesis runs. SLVT is 3.72 % of the synthesized cells.

Synthesis reports the clock of 909 ps met by its own estimate of the layout, with its worst path at
ideal clocks in the data buffer's slot choice (−151.8 ps, ``u_capture.index_b`` to
``u_data_buffer.candidate_slot``), which the layout's repair closes (run speed-04). Its slacks at
ideal clocks move by tens of picoseconds in units whose RTL did not change, so the rewrites were
judged at placement.

Equivalence with release 2.2's RTL
----------------------------------

Each rewrite was proved against release 2.2's RTL of its unit, in the project's per-unit job form
(reset applied, outputs compared after reset): a synthesis of the new unit as its own top against a
reference written from the old RTL, both exit 0, EQUIVALENT. The start finder was also proved
register by register against the old RTL's own netlist (exit 0), and a copy with one restart
constant swapped was seen to fail that proof (exit 1) and the bench's ``ecrc`` run. Pairing the
registers directly with the old RTL was undecided for both units (exit 2), because synthesis drops
constant and assertion-only registers (``s1_exit[15]``) and merges subset sums of ``request_sum``,
so that form is no proof. The credit rewrite selects a class by an AND-OR that is right while
``request_class`` has at most one bit set, which holds from the first clock edge after reset since
the register is loaded every cycle; a comparison with that register left free would not prove it.
``make equiv-units`` proved every unit of the credit rewrite's tree against its own RTL, and the
sign-off command's equivalence check proves the routed netlist against release 3.0's RTL.
