Sign-off of the layout after the second reading of the plan
===========================================================

Two runs of the sign-off command decided this round, each on a snapshot of a routed layout so that
the flow could go on meanwhile.

Run 1 took layout-08 run 1 (commit f71c8a9) and ran every check but the bench's, whose cases were
being rebuilt for the new reset timing. Its drc check was the first on any layout of the block, and
passed: the deck ran 258 rules on 128 of the die's 640 windows in 33 minutes at six jobs, with no
marker outside the rules that stock blocks break (217,103 markers there, not judged). A raw count
over the window files of the earlier, unfinished run on layout-07 had shown markers of five other
rules (GCUT.AUX.1, M4.W.5, M5.W.5, V1.M2.EN.2 and M2.A.1, 122 in all). Cutting the GDS again around
each of them showed that all lie in the band that a window file carries beyond its window, where a
shape is cut off from the one that completes it, and the sign-off command counts only markers that
touch the window. None needed a change to the flow. The run also passed electrical with the scan
output buffers, so the open row for them was removed.

Run 2 is the whole run with ``--record`` on layout-08 run 2 (commit 7135148, the RTL and flow of
the README), with the bench of commit 4e0cc26::

    PASS  slack        42 of 42 items passed
    PASS  electrical   13 of 13 items passed
    PASS  mutants      2 of 2 items passed
          note: survivor 16 (all): rtl/rxc_clock_gate.sv:9: ... inverted at pin CLK of u_header_log.g_stage[3].u_gate.u_icg
    PASS  drc          3 of 3 items passed
          note: 215322 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS rxc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It took 90 minutes at five jobs, most of it the drc windows. runs/signoff.csv was written by it.

.. list-table:: Figures of run 2 against the run on layout-07 (signoff-01, run 3)
   :header-rows: 1

   * - Figure
     - signoff-01 run 3
     - signoff-02 run 2
   * - Setup WNS, func, SS
     - +34.1 ps
     - +28.9 ps
   * - Hold WNS, func, FF
     - +7.5 ps
     - +2.9 ps
   * - Power, workload activity (estimate)
     - 185 mW
     - 180 mW
   * - Static IR drop, VDD / VSS (estimate)
     - 1.02 / 1.03 %
     - 1.02 / 1.03 %
   * - Mutants, all / control
     - 29 of 30 / 19 of 20
     - 29 of 30 / 20 of 20
   * - Cells (the command's count of the synthesized netlist)
     - 88,232
     - 88,237

The worst setup path runs inside the credit check, from ``u_credit.request_class[4]`` to
``u_credit.available_data[47]``. The worst hold path is the west input ``phy_rx_data[467]`` into its
capture flop with the specification's minimum input delay of 0, met by 2.9 ps at FF. Both are within
their limits, but the hold margin is small and stays listed in the README.

``make signoff`` then ran as one command in a clean clone of commit ae1c79d in 122 minutes. Its
synthesis and layout gave the same synthesized netlist and DEF as run 2 (same checksums), and its
sign-off run ended with ``SIGNOFF PASS rxc: 28 passed``, with the record check within 2 % of the
figures that run 2 wrote. Lock was not applicable there, because a clone has no lock to compare. The
script's summary was ``signoff: 11 passed, 0 failed``.

Not checked by these runs: antenna (the kit has none), frozen and rebuilt (nothing listed), levels
(no hardened partition) and faults (no planted fault listed).
