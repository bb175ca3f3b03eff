Sign-off of release 3.0 at both grades
======================================

The sign-off command ran on release 3.0's layout (run speed-04, DEF MD5 ``afdc2bae...``) once for
each grade, with ``--record``, so that its figures stand in runs/signoff.csv for the release bars to
compare with: ``signoff run signoff/rxc_fast.toml -j 8 --record`` (35 minutes) and ``signoff run
signoff/rxc.toml -j 8 --record`` (33 minutes), one after the other, with version 1.6d and nothing
on the pending list. A clean clone's build later gave the same DEF byte for byte (run
release-3.0). Both runs passed::

    SIGNOFF PASS rxc_fast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=79066 cell_area_um2=14811 power_mw=174.01 period_ns=0.909
             setup_slack_ns=0.00479 hold_slack_ns=0.003571 timed_endpoints=77204 cell_power_mw=64.338

    SIGNOFF PASS rxc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: ... power_mw=162.54 period_ns=1 setup_slack_ns=0.09579 hold_slack_ns=0.003571
             cell_power_mw=58.848

.. list-table:: Release 3.0 against release 2.2 (runs signoff-08 and speed-01)
   :header-rows: 1

   * - Check
     - 909 ps
     - 1.0 ns
     - Release 2.2 at 909 ps; at 1.0 ns
   * - setup at SS (worst endpoint)
     - +4.79 ps (``dl_tx_next_seq[8]``)
     - +95.79 ps
     - −71.8 ps; +19.2 ps
   * - setup at TT and FF
     - +77.1 and +112.7 ps
     - +168.1 and +203.7 ps
     - +65.4 and +106.9 ps; +156.4 and +197.8 ps
   * - hold at SS, TT and FF
     - +11.4, +8.0 and +3.6 ps
     - the same
     - +15.0, +9.9 and +4.0 ps
   * - SRAM input slew, worst at SS, TT and FF
     - 199.0, 174.8 and 165.3 ps, 0 pins over 217 ps
     - the same
     - 130.9 ps at SS
   * - cell power over the workload, TT (goal)
     - 64.3 mW (65.5)
     - 58.8 mW (59.5)
     - 63.0 mW; 57.6 mW
   * - static drop, VDD and VSS
     - 1.45 % and 1.43 %
     - 1.37 % and 1.34 %
     - 1.45 %; 1.36 %
   * - placed cells (goal 97,844)
     - 94,109
     - the same
     - 92,295
   * - frozen ports, pins, pin order and outline against release 2.2's routed block
     - 0 changes each
     - the same
     -
   * - coverage, mutants
     - 100 % of lines, 99.27 % of branches; 29 of 30, 19 of 20 in control
     - the same
     - the same

The worst setup path at every corner and at both periods is a south input, ``dl_tx_next_seq[8]``
to the Ack/Nak unit's register, whose data path is the input buffer and the hold repair's cells
(design review, row 84). The worst hold is a header log staging register into log RAM half 0's
write data at FF. The macro figures rest on the typical-only views and are estimates, as are
power and drop.

The project's own checks on the same layout, run from the checkout: ``make routed-timing
routed-timing-fast`` (hold at every input port 18.4 ps or more at FF, floor 10 ps), ``make
hold-cell-check`` (5,768 hold cells of 11,865; 3,333 hold buffers, none driving an output port),
``make clock-report CLOCK_EXTRACT=1`` (port registers within 21.9 ps at SS and 13.9 ps at FF of
the flops' mean, macro clock pins within 11.7 and 11.6 ps), ``make rule-check`` (0 um of trunk wire
off M6 and M7, 0 padding faults, 0 shapes on reserved tracks), ``make area-vt-check`` (7.21 %
SLVT), ``make floorplan-check`` (45.49 % of the fixed core at freeze, at most 45.99 %), ``make
speed-baseline`` (the crossing's offset −116.1 to −38.7 ps at SS and −86.3 to −45.0 ps at FF, inside
−176 to +464 ps), ``make handoff`` with the integration trial, and ``make view-check``.
