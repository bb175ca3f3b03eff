Sign-off of the layout with the hold ECO
========================================

The whole sign-off run with ``--record`` took the routed block after the hold ECO (run layout-09):
the RTL of commit 7135148, unchanged since, and the flow of commit a186d2f, with the bench of
commit 5ac318b (the header log order cases of design review row 18) and the locked limits that
now hold the frozen outline as a goal. The pending list was empty, since the row ``limit_cells``
was dropped. It ran at six jobs in 61 minutes::

    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
          note: static, with ideal supplies: VDD over its 32 pin shapes on M9; VSS over its 33 pin shapes on M9
    PASS  drc          3 of 3 items passed
          note: 215322 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed
          note: survivor 16 (all): rtl/rxc_clock_gate.sv:9: ... inverted at pin CLK of u_header_log.g_stage[3].u_gate.u_icg
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS rxc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

runs/signoff.csv was written by this run.

.. list-table:: Figures against run signoff-02 (layout of commit 7135148)
   :header-rows: 1

   * - Figure
     - signoff-02
     - signoff-03
   * - Setup WNS, func, SS
     - +28.9 ps
     - +28.9 ps
   * - Hold WNS, all modes, FF
     - +2.9 ps (``phy_rx_data[467]``)
     - +15.5 ps (a header log staging register)
   * - Hold WNS, TT and SS
     - +6.6 and +12.9 ps
     - +25.8 and +37.8 ps
   * - Power, workload activity, whole run (estimate)
     - 179.7 mW
     - 179.6 mW
   * - Static IR drop, VDD / VSS (estimate)
     - 1.02 / 1.03 %
     - 1.02 / 1.03 % (7.14 / 7.21 mV)
   * - Die area (goal at most 61,887 um2)
     - 61,886.5 um2
     - 61,886.5 um2
   * - Mutants, all / control
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
   * - Coverage, lines / branches
     - 99.8 / 99.1 %
     - 99.8 / 99.1 %
   * - Placed cells, cell area
     - not read
     - 124,740 cells, 18,409 um2
   * - Cells (the command's count of the synthesized netlist)
     - 88,237
     - 88,237

The project's own checks passed on the same layout: the rule check (0 trunk wire off M6 and M7,
0 padding faults, 0 shapes on reserved tracks), the clock report on the routed block with
extraction (port registers within 16.7 ps at SS and 14.8 ps at FF of the flops' mean, macro clock
pins within 9.3 and 7.3 ps), the floorplan and scan targets, utilization (44.92 % at RTL freeze by
the specification's rule, 50.24 % as routed) and SLVT share (4.62 %), the scan shift through all 17
chains (1,649 cycles), the reset X-check, the reset synchronizer's unit bench and the header log
input check. The hand-off views of this layout passed the reserved track check (1,225 of 1,225 M6
and 772 of 772 M7 tracks open) and the model comparison (run views-01, run 2).

The power and IR checks were also run over the workload's busiest window (run ir-01).

Not checked by this run: antenna (the kit has none), frozen and rebuilt (nothing listed), levels
(no hardened partition) and faults (no planted fault listed). The drc deck ran on 128 of the die's
640 windows, as the command chooses them.
