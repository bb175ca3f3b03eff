Sign-off of release 2.1's layout
================================

The whole sign-off run with ``--record`` took the routed block of run layout-14 (trial 4): release
2.0's RTL and netlist with the flow of commit 36ba9c2, the bench's eleven runs unchanged, and
release 2.1's goals in ``signoff/rxc.toml`` (cell power at most 59.5 mW over the workload, at most
97,844 placed cells, release 2.0's die). The pending list was empty. It ran at eight jobs in 34
minutes::

    PASS  slack        42 of 42 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
          note: static, with ideal supplies: VDD over its 31 pin shapes on M9; VSS over its 31 pin shapes on M9
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
          note: the deck ran on 118 of the die's 589 windows; --seed draws others
          note: 122182 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        6 of 6 items passed
    SIGNOFF PASS rxc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

runs/signoff.csv was written by this run. The mutants' survivors are release 2.0's, 16 and 102
(design review, section The surviving mutants).

.. list-table:: Figures against release 2.0 (typical-only SRAM views, so power and drop are estimates)
   :header-rows: 1

   * - Figure
     - Release 2.0 (run signoff-06)
     - Release 2.1
   * - Synthesized cells, registers
     - 77,638, 17,968
     - 77,638, 17,968
   * - Placed cells, of them hold cells
     - 109,709, 23,730
     - 91,691, 5,733
   * - Placed standard-cell area
     - 15,946.8 um²
     - 14,449 um²
   * - Die
     - 57,093.5 um²
     - 57,093.5 um²
   * - Setup WNS, func, SS / TT / FF
     - +31.9 / +161.6 / +202.1 ps
     - +19.2 / +156.4 / +197.5 ps
   * - Hold WNS, FF / TT / SS
     - +14.6 / +26.1 / +41.1 ps
     - +4.2 / +9.8 / +14.9 ps
   * - Hold at the input ports, FF, worst
     - +17.2 ps (``scan_in[2]``)
     - +15.6 ps (``phy_rx_data[55]``)
   * - Clock latency and skew at the flops (SS)
     - 260 ps, 27.8 ps
     - 261 ps, 29.8 ps
   * - Power, whole workload run
     - 165.5 mW
     - 161.2 mW
   * - Cell power (power less macro power)
     - 61.8 mW
     - 57.5 mW
   * - Of it, hold cells
     - 5.72 mW
     - 1.37 mW
   * - Clock power
     - 9.1 mW
     - 9.1 mW
   * - Static IR drop, VDD and VSS
     - 1.37 %, 1.34 %
     - 1.36 % (9.55 mV), 1.34 % (9.38 mV)
   * - Wire length
     - 1,072,195 um
     - 1,056,716 um
   * - Router markers, opens, shorts
     - 0, 0, 0
     - 0, 0, 0
   * - Coverage, lines and branches
     - 100 %, 99.3 %
     - 100 %, 99.3 %
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20

Hold at FF fell from +14.6 to +4.2 ps, as planned: the block is now repaired to a 6 ps margin on
the flow's extraction instead of 20 ps on its estimates, and sign-off reads the worst endpoint
(``u_tlp_parser.u_chain.s7[276]``, a start finder delay stage) 1.9 ps below the flow. Setup at SS
fell from +31.9 to +19.2 ps on the ECRC's result logic (``u_ecrc.ecrc_bad[0]``), which no hold cell
touches (run layout-14). The hold cells' power fell by 4.35 mW and the cells' power as a whole by
4.25 mW.

The power table of this run, with ``scripts/unit_breakdown.py``, gives the hold cells by unit: the
start finder 2,154 (0.43 mW; release 2.0: 8,360 and 2.56 mW), the header log 809, the data buffer
733 and the capture stage 1,074 (0.45 mW; release 2.0: 3,077 and 1.22 mW).

Not checked in this run: the busiest window of the workload, which is a run of its own
(``signoff/rxc_busy.toml``, in ``make signoff``), and the die's drc windows that its draw left out
(section DRC draws below).

DRC draws
---------

The drc check reads 118 of the die's 589 windows of about 10 um in each run, drawn by the command.
To read more of the die, the check ran twice more on the same GDS with other draws, each with its
own folder (``signoff run signoff/rxc.toml --only drc --seed 2 --out build/signoff-drc-seed2``, and
``--seed 3`` alike), at four jobs in 26 and 25 minutes. Each passed with no marker outside the rules
that stock blocks break too.

.. list-table:: DRC draws on release 2.1's layout
   :header-rows: 1

   * - Run
     - Windows read
     - Not read by the runs above
     - Read in all
     - Markers in stock rules, and the rules
   * - Run signoff-07
     - 118 of 589
     - 118
     - 118
     - 122,182 in 14 rules
   * - ``--seed 2``
     - 118 of 589
     - 85
     - 203
     - 118,494 in 12 rules
   * - ``--seed 3``
     - 118 of 589
     - 57
     - 260
     - 117,527 in 12 rules

The three draws read 260 of the 589 windows (44 %), and 329 windows were read by none of them. Most
stock markers are the via landing rules V2.M3.AUX.2, V5.M6.AUX.2 and V7.M8.AUX.2, then M1.S.2 and
LIG.S.4-5. ``scripts/drc_windows.py`` places each run's windows by the shapes in its window GDS
files, on a grid of 19 columns and 31 rows from the die's lower left corner, and gives them as
column,row (it fails on a folder with no window files)::

    Run signoff-07 (the command's own draw)
      0,5 0,6 0,7 0,11 0,19 0,21 1,8 1,9 1,10 1,16 1,17 1,18 1,24 1,25 1,26 2,1 2,10 2,11 2,18 2,25
      2,27 2,28 3,7 3,10 3,11 3,16 3,25 3,26 4,1 4,5 4,13 4,17 5,4 5,9 5,10 5,15 5,16 5,18 5,25 5,26
      6,7 6,8 6,16 6,21 6,22 6,23 6,24 6,28 7,14 7,16 7,20 7,22 7,23 7,26 7,27 7,30 8,2 8,20 8,23 8,30
      9,12 9,16 9,18 9,20 9,21 9,22 10,3 10,6 10,12 10,13 10,14 10,16 10,21 10,23 10,24 11,2 11,3 11,7
      11,9 11,14 11,18 11,22 11,25 12,2 12,3 12,4 12,9 12,10 12,12 12,14 12,17 12,19 13,1 13,2 13,11
      13,12 13,13 13,15 13,16 13,20 13,23 13,24 14,1 14,5 14,12 14,16 14,21 14,22 14,23 14,26 15,23
      15,24 16,2 16,24 16,25 17,24 18,15 18,24
    ``--seed 2``
      0,3 0,8 0,16 0,23 0,25 1,1 1,2 1,3 1,5 1,6 1,14 1,17 1,27 2,1 2,2 2,3 2,4 2,6 2,10 2,12 2,13
      2,16 2,21 2,25 2,26 2,28 3,1 3,2 3,3 3,15 3,25 3,27 4,9 4,21 4,25 4,29 5,4 5,7 5,10 5,11 5,13
      5,15 5,17 5,23 5,24 5,26 5,27 5,28 6,5 6,7 6,11 6,21 6,24 6,28 6,29 7,5 7,10 7,12 7,15 7,17 7,24
      8,2 8,4 8,5 8,20 8,26 9,2 9,5 9,10 9,12 9,15 10,3 10,5 10,8 10,14 10,17 10,18 10,24 10,25 11,13
      11,20 11,25 12,1 12,3 12,4 12,6 12,7 12,8 12,9 12,13 12,15 12,16 12,22 12,23 13,1 13,4 13,10
      13,12 13,14 13,19 13,20 13,23 13,25 13,27 13,28 14,1 14,5 14,11 14,13 14,18 14,19 14,22 14,23
      14,25 16,0 16,1 16,24 18,3
    ``--seed 3``
      0,2 0,3 0,4 0,7 0,14 1,2 1,3 1,4 1,6 1,23 1,25 1,27 2,1 2,7 2,21 2,23 2,24 2,26 3,1 3,3 3,6 3,7
      3,11 3,12 3,22 3,26 4,4 4,7 4,10 4,14 4,16 4,20 4,21 4,22 4,24 5,4 5,8 5,13 5,15 5,23 5,28 6,3
      6,5 6,14 6,16 6,18 6,19 6,20 6,21 6,22 6,24 6,25 6,29 7,3 7,9 7,11 7,13 7,16 8,4 8,19 8,25 9,2
      9,7 9,14 9,16 9,21 9,22 9,26 10,2 10,5 10,7 10,8 10,11 10,13 10,14 10,16 10,17 10,18 10,21 11,2
      11,4 11,5 11,6 11,13 11,17 11,18 11,23 12,6 12,13 12,14 12,16 12,19 12,23 12,25 13,0 13,1 13,5
      13,8 13,10 13,15 13,16 13,19 14,1 14,6 14,10 14,15 14,20 14,21 14,28 15,23 15,24 16,24 17,18
      18,4 18,8 18,15 18,20 18,25

