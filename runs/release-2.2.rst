Release 2.2
===========

Release 2.2 is commit 79fbf71. It was checked from a clean clone of that commit, made beside the
project's checkout with ``build/`` a link to an empty folder under /var/cache, with an empty HOME,
in two steps: the project's ``make signoff`` from the checkout to GDS (release 2.1's layout and
the ECO on it), the hand-off views with the integration trial, the sign-off command on the release
block and over the workload's busiest window, and every check of the project's own, and then the
sign-off command with the release bars, ``signoff run signoff/rxc.toml --release``, with the lock
compared.

Commit 79fbf71 holds the flow and checks after the review of release 2.2 (design review, rows 48 to
58). The commits after it change only documents and run records and add the stand-in drc on the
windows that no draw read (``scripts/drc_unread_windows.py``, ``make drc-unread``), which is no
input of the build. A first clean clone, of commit 7da5d70, was stopped in its layout step when the
review changed the bench's run meets; only the second is recorded here.

make signoff
------------

The whole script ran in 95 minutes (08:51:53 to 10:27:06 UTC), beside drc draws and the stand-in
drc on the author's checkout, and ended with ``signoff: 22 passed, 0 failed``.

Release 2.1's routed DEF came out with the MD5 of runs layout-14 and signoff-07 (``52268a48...``),
and the ECO's with that of runs eco-02 and signoff-08 (``5c0a7bcf...``). The ECO's GDS equals the
one on which the drc draws of run signoff-08 ran in every record but the time stamps of its library
and cells.

The sign-off step (``signoff/rxc.toml``, eight jobs)::

    PASS  bench        16 of 16 items passed
    PASS  frozen       6 of 6 items passed
    PASS  goals        9 of 9 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS rxc: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table:: Steps of make signoff
   :header-rows: 1

   * - Step
     - Result
   * - synthesis; release 2.1's layout to GDS
     - release 2.1's netlist and routed DEF (MD5 ``52268a48...``)
   * - release 2.2's ECO
     - 103 macro nets over 200 ps, 117 buffers; 13 cells and 35 pins of the functional edit; routed
       DEF MD5 ``5c0a7bcf...``, as in run eco-02
   * - hand-off views and the integration trial
     - abstract and pin file byte for byte release 2.1's, 1,176 of 1,176 M6 and 741 of 741 M7
       reserved tracks usable, the tool's own abstract fails; the trial's 11 cases as they must, the
       guided routes of both pairs with every chip net on its track and no marker, the global
       router's plan reported open (2,323 of 2,352 M6 and 716 of 741 M7 nets on track, stacked)
   * - sign-off command
     - SIGNOFF PASS, 30 checks, lock, frozen table and record included
   * - IR drop and cell power over the workload's busiest window (``signoff/rxc_busy.toml``)
     - 171.3 mW, of which 67.4 mW in cells (goal 70.1 mW); 1.37 % (9.58 mV) on VDD and 1.35 %
       (9.42 mV) on VSS; its goals pass
   * - slew at every SRAM input on both extractions
     - 0 pins over 217 ps; slowest 130.9 ps at SS and 93.4 ps at FF on sign-off's extraction
   * - hand-off timing models against the routed block
     - 12 arcs at each corner, none beyond 0.34 ps; the bad model fails
   * - setup, hold and input port hold on extracted wires
     - hold at every input port 18.5 ps or more at FF (``phy_rx_data[340]``, floor 10 ps) in both
       modes; the 1000 ps floor case fails as it must
   * - hold record of the stages, with the sign-off power table
     - release 2.1's stages and routed block, as in run hold-01's form (5,733 hold cells); the
       ECO's routed block is not in the record, and the next step counts its hold cells
   * - hold cells against release 2.1's target, none outside hold repair
     - 5,759 against 11,865, 92,295 placed cells; 3,143 hold buffers, 3,097 inserted and 46 resized
       by hold repair, none driving an output port; the bad cases fail
   * - the stages' constraints carry the sign-off budgets alone
     - pass; the bad cases fail
   * - manufacturability rules
     - 0 um trunk wire off M6 and M7, 0 padding faults, 0 shapes on reserved tracks (116,343 M6
       and 46,351 M7 shapes checked); the three bad blocks fail
   * - clock groups on the routed block
     - port registers within 11.8 ps (SS) and 9.2 ps (FF) of the flops' mean (251.9 and 149.6 ps),
       macro clock pins within 6.8 and 4.1 ps
   * - floorplan and scan targets
     - on the ECO's DEF: 44.95 % at freeze, 14 macros, 1,487 pins, 17 chains of 163 to 1,114 flops,
       M2 to M7
   * - utilization, SLVT share and the cell area at RTL freeze
     - 13,137.1 um² at freeze (limit 13,710); SLVT 4.76 % of the routed block's cells
   * - scan shift through every chain
     - 17 chains, 1,370 shift cycles, 0 mismatches; chain 14 has its 1,114 flops
   * - control outputs known after reset; reset synchronizer unit bench; header log inputs
     - pass on release 2.2's RTL and its synthesis, with their bad cases
   * - planted faults of run meets
     - 6 of 6 fail the run, the clean copy passes
   * - static drop at the timer's default activity
     - 8.72 % (VDD) and 8.61 % (VSS), the block's own share, as on release 2.1

The release run
---------------

``signoff run signoff/rxc.toml --release`` ran in the same clone from 10:27:26 to 11:06:26 UTC
(39 minutes), at eight jobs by default, and gave::

    PASS  drc          3 of 3 items passed
    PASS  goals        9 of 9 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS rxc: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the release bars, the lock compared and nothing open. Its figures equal those of the sign-off
step: setup +19.17 ps, hold +4.04 ps, 57.59 mW of cell power, 77,479 synthesized cells.

The landing checks
------------------

``.ci/run`` in a clean clone of commit d0e2de6 with an empty HOME ran 19 steps in 7.3 minutes, all
passing (and in 10.4 minutes at commit f431cf2, beside the release build): the patched RTL and the macro views, the sign-off command's lock, design, bench, coverage
and mutants, the planted faults, the trial check's cases, the header log trace on release 2.2's RTL,
the hold record and stage constraint cases, and the flow through placement with its checks and the
equivalence of the placed netlist with release 2.1's RTL, whole and unit by unit.

Not checked
-----------

The drc windows that no draw read were checked by the kit's deck on clips, not by the sign-off
command (run signoff-08, DRC draws). The hold record does not read the ECO's routed block. The
chip-level items of the integration notes' open list.
