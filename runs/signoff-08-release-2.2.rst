Sign-off of release 2.2's layout
================================

The whole sign-off run with ``--record`` took the ECO's layout of run eco-02: release 2.1's routed
block with the RTL patch of eco/ and the SRAM input repair, the flow of commit 6f884dc, the patched
RTL as the design and its synthesis as ``files.synth``, the macro views with the 217 ps input limit,
and release 2.2's ``signoff/rxc.toml`` (a ``[frozen]`` table on release 2.1's DEF, at most 92,607
placed cells, release 2.1's goals). The pending list was empty. It ran at eight jobs in 41 minutes,
beside other runs::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       4 of 4 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        42 of 42 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  rtl          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
          note: the deck ran on 118 of the die's 589 windows; --seed draws others
          note: 122477 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed
          note: survivor 16 (all): ...rxc_clock_gate.sv:9: u_data_buffer.g_ram[0].u_ram.clk inverted at pin CLK of u_header_log.g_stage[3].u_gate.u_icg
          note: survivor 102 (control): ...rxc_acknak.sv:43: u_tlp_parser.u_back.rst stuck at 0 in 'rst || link_start', in the logic of u_acknak.expected_seq
    PASS  goals        6 of 6 items passed
    SIGNOFF PASS rxc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

runs/signoff.csv was written by this run. The mutants' survivors are still 16 and 102, now drawn
from the patched RTL (design review, section The surviving mutants). The review of the change
(design review, rows 48 to 58) came after this run, and its fixes changed the bench's run meets,
``make bench`` and the ``[frozen]`` table but not the layout. The clean build of the release commit
gave this layout's DEF and, but for its time stamps, its GDS (run release-2.2), and the sign-off
command's full run there judged the final bench and table.

The figures against release 2.1 are in run eco-02. The slowest macro input reads 130.9 ps at SS and
93.4 ps at FF on this run's extraction (``make macro-slew``), against 304.4 and 267.4 ps on release
2.1's.

DRC draws
---------

The drc check reads 118 of the die's 589 windows of about 10 um in each run, by its own draw. To
read more of the die, it ran nine more times on the same GDS with ``--seed 2`` to ``--seed 10``, each
with its own folder (``signoff run signoff/rxc.toml --only drc --seed N --out
build/signoff-drc-seedN``), two or three side by side at four jobs, in 25 to 32 minutes each. Every
draw passed with no marker outside the rules that stock blocks break too. The release run's draw is
the command's own and reads the same windows as run signoff-08.

.. list-table:: DRC draws on release 2.2's layout
   :header-rows: 1

   * - Run
     - Windows read
     - Not read by the runs above
     - Read in all
     - Markers in stock rules, and the rules
   * - Run signoff-08 (the command's own draw)
     - 118 of 589
     - 118
     - 118
     - 122,477 in 14 rules
   * - ``--seed 2``
     - 118 of 589
     - 85
     - 203
     - 118,863 in 12 rules
   * - ``--seed 3``
     - 118 of 589
     - 56
     - 259
     - 118,123 in 12 rules
   * - ``--seed 4``
     - 117 of 589
     - 49
     - 308
     - 122,698 in 13 rules
   * - ``--seed 5``
     - 117 of 589
     - 33
     - 341
     - 118,222 in 12 rules
   * - ``--seed 6``
     - 118 of 589
     - 23
     - 364
     - 123,146 in 13 rules
   * - ``--seed 7``
     - 118 of 589
     - 15
     - 379
     - 122,218 in 13 rules
   * - ``--seed 8``
     - 118 of 589
     - 15
     - 394
     - 121,036 in 12 rules
   * - ``--seed 9``
     - 118 of 589
     - 13
     - 407
     - 122,270 in 13 rules
   * - ``--seed 10``
     - 118 of 589
     - 7
     - 414
     - 120,739 in 13 rules

Windows of each draw, as column,row on the grid of 19 columns and 31 rows from the die's lower left corner::

    Run signoff-08 (the command's own draw)
      0,5 0,6 0,7 0,11 0,19 0,21 1,8 1,9 1,10 1,16 1,17 1,18 1,24 1,25 1,26 2,1 2,10 2,11 2,18 2,25
      2,27 2,28 3,7 3,10 3,11 3,16 3,25 3,26 4,1 4,5 4,13 4,17 5,4 5,9 5,10 5,15 5,16 5,18 5,25 5,26
      6,7 6,8 6,16 6,21 6,22 6,23 6,24 6,28 7,14 7,16 7,20 7,22 7,23 7,26 7,27 7,30 8,2 8,20 8,23 8,30
      9,12 9,16 9,18 9,20 9,21 9,22 10,3 10,6 10,12 10,13 10,14 10,16 10,21 10,23 10,24 11,2 11,3 11,7
      11,9 11,14 11,18 11,22 11,25 12,2 12,3 12,4 12,9 12,10 12,12 12,14 12,17 12,19 13,1 13,2 13,11
      13,12 13,13 13,15 13,16 13,20 13,23 13,24 14,1 14,5 14,12 14,16 14,21 14,22 14,23 14,26 15,23
      15,24 16,2 16,24 16,25 17,24 18,15 18,24
    --seed 2
      0,3 0,8 0,16 0,23 0,25 1,1 1,2 1,3 1,5 1,6 1,14 1,17 1,27 2,1 2,2 2,3 2,4 2,6 2,10 2,12 2,13
      2,16 2,21 2,25 2,26 2,28 3,1 3,2 3,3 3,15 3,25 3,27 4,9 4,21 4,25 4,29 5,4 5,7 5,10 5,11 5,13
      5,15 5,17 5,23 5,24 5,26 5,27 5,28 6,5 6,7 6,11 6,21 6,24 6,28 6,29 7,5 7,10 7,12 7,15 7,17 7,24
      8,2 8,4 8,5 8,20 8,26 9,2 9,5 9,10 9,12 9,15 10,3 10,5 10,8 10,14 10,17 10,18 10,24 10,25 11,13
      11,20 11,25 12,1 12,3 12,4 12,6 12,7 12,8 12,9 12,13 12,15 12,16 12,22 12,23 13,1 13,4 13,10
      13,12 13,14 13,19 13,20 13,23 13,25 13,27 13,28 14,1 14,5 14,11 14,13 14,18 14,19 14,22 14,23
      14,25 16,0 16,1 16,24 18,3
    --seed 3
      0,2 0,3 0,4 0,7 0,14 1,2 1,3 1,4 1,6 1,23 1,25 1,27 2,1 2,7 2,21 2,24 2,26 3,1 3,3 3,6 3,7 3,11
      3,12 3,22 3,26 4,4 4,7 4,10 4,14 4,16 4,20 4,21 4,22 4,24 5,4 5,8 5,13 5,15 5,23 5,28 6,3 6,5
      6,14 6,16 6,18 6,19 6,20 6,21 6,22 6,24 6,25 6,29 7,3 7,9 7,11 7,13 7,16 8,4 8,19 8,25 9,2 9,7
      9,14 9,16 9,21 9,22 9,26 10,2 10,5 10,7 10,8 10,11 10,13 10,14 10,16 10,17 10,18 10,21 11,2 11,4
      11,5 11,6 11,13 11,17 11,18 11,23 12,6 12,13 12,14 12,16 12,19 12,23 12,25 13,0 13,1 13,5 13,8
      13,10 13,13 13,15 13,16 13,19 14,1 14,6 14,10 14,15 14,20 14,21 14,28 15,23 15,24 16,24 17,18
      18,4 18,8 18,15 18,20 18,25
    --seed 4
      0,9 0,26 0,27 1,1 1,2 1,3 1,5 1,6 1,10 1,12 1,15 1,18 1,26 1,27 2,3 2,10 2,11 2,17 2,21 2,25
      2,26 3,3 3,5 3,6 3,11 3,12 3,13 3,25 4,2 4,5 4,6 4,8 4,11 4,15 4,21 4,29 5,6 5,7 5,10 5,13 5,14
      5,15 5,19 5,20 6,7 6,12 6,13 6,20 6,23 6,24 6,29 7,3 7,5 7,7 7,15 7,24 7,25 7,26 8,2 8,3 8,4
      8,24 9,4 9,13 9,16 9,19 9,23 9,24 9,27 10,3 10,4 10,7 10,9 10,16 10,19 10,22 11,2 11,7 11,11
      11,12 11,13 11,17 11,19 11,20 11,23 12,2 12,3 12,4 12,5 12,11 12,19 12,21 12,24 13,2 13,5 13,10
      13,11 13,12 13,13 13,15 13,16 13,17 13,21 13,28 14,1 14,2 14,5 14,9 14,13 14,14 14,20 14,23
      14,24 15,25 17,24 18,1 18,6
    --seed 5
      0,12 0,14 0,27 1,2 1,4 1,5 1,8 1,10 1,14 1,17 1,18 1,21 1,24 1,26 1,27 2,4 2,12 2,13 2,24 2,25
      3,2 3,8 3,14 3,20 3,21 4,1 4,2 4,4 4,9 4,17 5,0 5,8 5,9 5,11 5,12 5,16 5,21 5,22 5,25 5,26 5,29
      6,4 6,5 6,16 6,18 6,23 7,4 7,7 7,8 7,11 7,13 7,17 7,21 7,22 7,26 8,3 8,4 8,5 8,20 8,21 8,27 9,4
      9,5 9,14 9,15 9,19 9,20 9,24 9,25 10,3 10,12 10,13 10,16 10,18 10,19 10,20 10,21 11,3 11,4 11,9
      11,15 11,17 11,21 11,22 11,24 12,3 12,5 12,7 12,10 12,11 12,13 12,15 12,18 12,22 13,4 13,7 13,9
      13,11 13,17 13,26 13,27 13,29 14,1 14,2 14,12 14,17 14,19 14,21 14,23 14,24 14,25 15,18 15,24
      18,9 18,11 18,14 18,26
    --seed 6
      0,9 0,16 0,22 1,1 1,3 1,5 1,6 1,10 1,11 1,12 1,14 1,16 1,17 1,19 1,21 1,26 2,1 2,4 2,7 2,8 2,15
      2,19 2,22 2,24 2,27 3,2 3,8 3,12 3,19 4,6 4,11 4,14 4,15 4,19 4,22 5,4 5,5 5,8 5,10 5,11 5,17
      5,19 5,20 5,21 5,24 5,25 6,6 6,7 6,10 6,11 6,13 6,14 6,15 6,26 7,4 7,20 7,22 7,24 8,2 8,20 8,22
      8,24 8,26 8,30 9,5 9,14 9,23 9,24 10,4 10,11 10,13 10,16 10,24 11,2 11,3 11,8 11,11 11,12 11,18
      11,21 11,24 11,25 12,7 12,11 12,12 12,15 12,16 12,19 12,20 12,21 13,0 13,1 13,6 13,14 13,15
      13,16 13,18 13,19 13,20 13,22 13,23 13,24 13,25 13,26 14,0 14,1 14,3 14,10 14,11 14,15 14,18
      14,22 14,25 14,28 15,1 16,2 18,14 18,26
    --seed 7
      0,10 1,4 1,10 1,12 1,14 1,17 1,22 1,24 1,26 1,27 2,1 2,3 2,11 2,13 2,16 2,25 3,1 3,7 3,11 3,18
      3,19 3,29 4,1 4,2 4,9 4,11 4,21 4,29 5,5 5,6 5,8 5,9 5,12 5,18 5,21 6,9 6,11 6,16 6,20 6,22 6,23
      6,24 6,25 6,27 7,10 7,11 7,18 7,22 7,25 7,27 8,3 8,4 8,25 8,26 8,30 9,2 9,3 9,5 9,12 9,20 9,21
      9,23 9,30 10,3 10,10 10,14 10,15 10,16 10,17 10,20 10,21 11,12 11,15 11,16 11,17 11,21 11,24
      11,25 12,4 12,6 12,11 12,16 12,17 12,19 12,22 13,1 13,2 13,7 13,10 13,11 13,13 13,15 13,16 13,17
      13,18 13,19 13,21 13,22 13,24 13,25 14,7 14,8 14,9 14,12 14,13 14,15 14,16 14,19 14,20 14,21
      14,23 14,24 14,25 15,23 16,0 18,1 18,4 18,13
    --seed 8
      0,3 0,6 0,8 0,13 1,1 1,2 1,3 1,4 1,5 1,8 1,11 1,14 1,16 1,17 1,20 1,25 1,26 1,27 2,7 2,10 2,13
      2,18 2,19 2,23 2,26 3,1 3,2 3,6 3,8 3,9 3,23 3,26 3,28 4,11 4,12 4,23 5,4 5,6 5,11 5,12 5,16
      5,18 5,20 5,22 5,28 6,4 6,5 6,7 6,16 6,20 6,25 6,27 7,14 7,16 7,19 7,20 7,23 7,24 7,30 8,1 8,20
      8,22 8,26 8,27 8,30 9,4 9,13 9,20 10,5 10,6 10,8 10,9 10,11 10,13 10,14 10,16 10,17 10,23 11,0
      11,5 11,7 11,9 11,10 11,11 11,13 11,20 11,25 12,3 12,4 12,9 12,10 12,11 12,14 12,15 12,16 12,20
      12,23 13,5 13,7 13,9 13,11 13,15 13,17 13,19 13,23 13,25 13,27 13,28 14,7 14,10 14,12 14,15
      15,24 15,25 16,2 16,23 17,23 18,5
    --seed 9
      0,10 0,12 0,13 0,24 1,2 1,3 1,6 1,10 1,12 1,13 1,18 2,0 2,4 2,8 2,11 2,13 2,14 2,16 2,17 2,18
      2,22 2,25 2,26 3,1 3,4 3,5 3,6 3,19 3,24 4,1 4,2 4,5 4,9 4,17 4,20 4,21 4,23 4,24 4,27 5,3 5,9
      5,10 5,14 5,17 5,23 5,25 5,26 6,2 6,7 6,11 6,19 6,20 6,22 6,23 7,15 7,23 7,24 7,25 7,26 7,27 8,4
      8,24 8,29 9,2 9,7 9,14 9,25 9,26 10,9 10,24 11,3 11,4 11,11 11,16 11,17 11,19 11,22 12,0 12,1
      12,2 12,3 12,5 12,15 12,18 12,24 13,0 13,1 13,2 13,3 13,5 13,6 13,7 13,12 13,13 13,16 13,17
      13,18 13,20 13,22 13,24 13,25 13,26 13,28 14,1 14,10 14,11 14,12 14,13 14,14 14,16 14,21 14,23
      14,24 16,23 16,24 18,3 18,6 18,18
    --seed 10
      0,3 0,6 0,12 0,20 0,21 0,25 0,27 1,1 1,2 1,3 1,6 1,7 1,8 1,9 1,16 1,25 1,26 1,27 2,0 2,7 2,11
      2,12 2,16 2,25 2,27 3,1 3,3 3,7 3,9 3,10 3,15 3,17 3,24 3,28 4,2 4,5 4,9 4,11 4,12 4,16 4,20
      4,21 4,23 4,25 4,29 5,3 5,5 5,6 5,7 5,11 5,15 5,16 5,17 5,18 5,25 5,26 5,27 6,10 6,16 6,17 6,22
      6,28 7,13 7,14 7,16 7,20 7,23 8,5 8,21 8,23 8,29 9,4 9,8 9,16 9,22 9,26 10,8 10,11 10,12 10,14
      10,16 10,18 10,23 11,6 11,9 11,21 11,24 12,2 12,3 12,12 12,13 12,16 12,18 12,21 12,22 13,2 13,5
      13,10 13,15 13,16 13,18 13,22 13,23 13,26 14,0 14,1 14,6 14,12 14,14 14,16 14,21 14,25 14,27
      15,0 15,24 16,24 18,3 18,13

The ten draws read 414 of the 589 windows (70.3 %), and each new draw added fewer: 85, 56 and 49 for
the first three, 15, 13 and 7 for the last three. The draws skip the windows over the SRAM macros,
whose layout is a black box in the GDS: of the 104 windows that the macros cover at least half,
the draws read 3. Of the 175 windows that no draw read, 101 lie over macros, 40 on the die's edge
rows and columns and 34 among the standard cells. Most stock markers are the via landing rules
V2.M3.AUX.2, V5.M6.AUX.2 and V7.M8.AUX.2, then LIG.S.4-5 and M1.S.2 (1,209,792 markers in all over
the ten draws, all in the same 14 rules).

The sign-off command cannot read 90 % of the die with its draws, so a check of the project's own
stands in for the windows that none read (``make drc-unread``, ``scripts/drc_unread_windows.py``).
It clips each such window with a 1 um halo out of the GDS, flattens the clip and runs the kit's own
DRC deck on it, keeping the markers whose centre lies in the window. The kit's deck judges rules
that the command's does not (for example the width rules of the grid's via landings), so it first
ran on 16 windows that the draws read and passed, and the rules it reports there count as stock.
The latch-up rule (ACTIVE.LUP.1) reaches 30 um, past any halo, so it is counted and not judged on a
clip; sign-off's placement check holds the taps. Its bad case, a 0.010 um wide M5 shape in an
unread window, fails it.

On release 2.2's GDS it checked all 175 windows that the ten draws left, 101 over macros and 74
among the cells and on the edges, at five jobs in about 45 minutes. The 16 calibration windows
added two rules to the 14 of the draws, M4.W.3 (the grid's via landings, 106 markers) and the
latch-up rule. Its summary::

    V7.M8.AUX.2  35012   V2.M3.AUX.2  25298   V5.M6.AUX.2  22412   M4.W.3       18456
    LIG.S.4-5     1053   M1.S.2        1049   LIG.LISD.S.7   260   M4.S.5         172
    V0.S.1          74   M5.S.5          70   ACTIVE.LUP.1    40   V1.S.4          25
    GATE.S.1        22   M4.S.3          15   M4.S.4           8   LIG.SDT.S.8      8 (not stock)
    drc unread windows: 175 of 175 checked, 103974 markers, 8 outside the stock rules, 0 windows not checked

The eight LIG.SDT.S.8 markers (minimum LIG to SDT spacing, windows 7,29 and 8,28) all lie inside
instances of the kit's DFFASRHQNx1_ASAP7_75t_L, the eight flops of the four reset synchronizers and
the block's only flops with an asynchronous reset. The kit's deck finds
the same marker in that cell's bare layout, placed alone, so the marker is the kit cell's own and
not the block's, and there is nothing in the block to mend. No draw read a window with that cell in
it. With the draws and the stand-in, every one of the 589 windows has been read once, 414 of them by
the sign-off command.

Not checked: the latch-up rule on the clips, and the rules of the command's deck that the kit's
deck lacks, if any (the command's deck was not read).

