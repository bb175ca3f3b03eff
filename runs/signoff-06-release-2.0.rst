Sign-off of release 2.0's layout
================================

The whole sign-off run with ``--record`` took the routed block of run layout-13: the RTL frozen at
commit 7ec3b74 and the flow of commit a65cc8c, with the bench's eleven runs and release 2.0's goals
in ``signoff/rxc.toml`` (cell power at most 68.2 mW over the workload, the frozen die, fewer placed
cells than release 1.1). The pending list was empty. It ran at eight jobs in 36 minutes::

    PASS  slack        42 of 42 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
          note: static, with ideal supplies: VDD over its 31 pin shapes on M9; VSS over its 31 pin shapes on M9
    PASS  drc          3 of 3 items passed
          note: the deck ran on 118 of the die's 589 windows; --seed draws others
          note: 123176 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed
          note: survivor 16 (all): rtl/rxc_clock_gate.sv:9: ... inverted at pin CLK of u_header_log.g_stage[3].u_gate.u_icg
          note: survivor 102 (control): rtl/rxc_acknak.sv:43: ... stuck at 0 in 'rst || link_start', in the logic of u_acknak.expected_seq
    PASS  goals        6 of 6 items passed
    SIGNOFF PASS rxc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

runs/signoff.csv was written by this run. Mutant 102 came into the draw with the new RTL's text, and
the design review shows why no port stimulus tells it apart (section The surviving mutants).

.. list-table:: Figures against release 1.1 (typical-only SRAM views, so power and drop are estimates)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 2.0
   * - Synthesized cells, registers
     - 88,237, 22,470
     - 77,638, 17,968
   * - Placed cells
     - 124,740
     - 109,709
   * - Placed standard-cell area
     - 18,409.1 um²
     - 15,946.8 um²
   * - Die
     - 61,886.5 um²
     - 57,093.5 um²
   * - Setup WNS, func, SS / TT / FF
     - +28.9 / +157.2 / +196.7 ps
     - +31.9 / +161.6 / +202.1 ps
   * - Hold WNS, FF / TT / SS
     - +15.5 / +25.7 / +38.2 ps
     - +14.6 / +26.1 / +41.1 ps
   * - Clock latency and skew at the flops (SS)
     - 300 ps, 46.7 ps
     - 260 ps, 27.8 ps
   * - Power, whole workload run
     - 179.6 mW
     - 165.5 mW
   * - Cell power (power less macro power)
     - 75.7 mW
     - 61.8 mW
   * - Clock power
     - 11.9 mW
     - 9.1 mW
   * - Static IR drop, worst rail
     - 1.04 % (7.29 mV)
     - 1.37 % (9.56 mV)
   * - Wire length
     - 1,186,281 um
     - 1,072,195 um
   * - Coverage, lines and branches
     - 99.8 %, 99.1 %
     - 100 %, 99.3 %

Power by unit, from the sign-off command's power table with ``scripts/unit_breakdown.py`` (cells
attributed as in run area-power-01; repair and hold buffers to the unit whose registers they feed):

.. list-table:: Cell power by unit over the whole workload run, mW
   :header-rows: 1

   * - Unit
     - Release 1.1
     - Release 2.0
   * - TLP parser (start finder, slots, build, stream)
     - 34.71
     - 31.09
   * - ECRC
     - 10.08
     - 3.22
   * - Capture
     - 5.23
     - 5.01
   * - Flit CRC
     - 6.20
     - 6.06
   * - Clock tree buffers
     - 11.89
     - 9.06
   * - Other units and cells
     - 7.59
     - 7.35
   * - Cells together
     - 75.70
     - 61.79

The stream's four beat copies and the ECRC's chain are gone, so the ECRC draws a third of what it
did and the parser a tenth less, although its start finder now forms the ECRC terms. Every register
that left also left the clock tree, which draws 2.8 mW less. Hold buffers are still 23,730 of the
placed cells (27,318 in release 1.1) and draw 5.7 mW (6.7 mW), most of them on the start finder's
delay stages, which pass each beat from flop to flop with no logic between.

Not checked in this run: the IR drop over the workload's busiest window, which is a run of its own
(``signoff/rxc_busy.toml``, in ``make signoff``).
