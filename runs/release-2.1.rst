Release 2.1
===========

Release 2.1 is commit 00d7dff. It was checked from a clean clone of that commit, made beside the
project's checkout with ``build/`` a link to an empty folder under /var/cache, with an empty HOME,
in two steps: the project's ``make signoff`` from the checkout to GDS, the hand-off views, the
sign-off command on the routed block and over the workload's busiest window, and every check of
the project's own, and then the sign-off command with the release bars, ``signoff run
signoff/rxc.toml --release``, with the lock compared. The release run was started once the sign-off
step of ``make signoff`` had finished, beside its later steps.

The RTL and the synthesized netlist are release 2.0's (MD5 ``788b878f...``). Commit 00d7dff holds
the flow of commit 36ba9c2 and the checks, records and goals that followed it. The commits after it
change only documents and run records (``doc/``, ``README.md`` and ``runs/``) and add
``scripts/drc_windows.py``, which lists the drc windows for the run records and is no input of the
build, so the build inputs of the landed tree are those of the release.

A first clean clone was made elsewhere under /var/cache, where no lock lies beside the project, so
its sign-off step could not compare the lock. It was stopped after its sign-off step (SIGNOFF PASS,
lock not compared) and the build started again in a clone beside the lock. Only the second is
recorded here.

make signoff
------------

The whole script ran in 78 minutes (4,700 s) and ended with
``signoff: 19 passed, 0 failed``. The sign-off step and the busiest-window run ran at eight jobs, one
after the other.

The synthesized netlist (MD5 ``788b878f...``) and the routed DEF (MD5 ``52268a48...``) are those
of runs layout-14 and signoff-07, and the sign-off step's record check compared its figures with
runs/signoff.csv, which run signoff-07 wrote.

The sign-off step (``signoff/rxc.toml``, eight jobs)::

    PASS  lock         3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        6 of 6 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS rxc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Steps of make signoff
   :header-rows: 1

   * - Step
     - Result
   * - synthesis; layout to GDS
     - netlist and routed DEF equal to those of runs layout-14 and signoff-07 (MD5 ``788b878f...``
       and ``52268a48...``)
   * - hand-off views
     - abstract with 1,176 of 1,176 M6 and 741 of 741 M7 reserved tracks usable; the tool's own
       abstract (0 of 1,176 and 0 of 741) and the small cases fail or pass as they must
   * - sign-off command
     - SIGNOFF PASS, 29 checks, lock and record included
   * - IR drop and cell power over the workload's busiest window (``signoff/rxc_busy.toml``)
     - 171.2 mW, of which 67.3 mW in cells (goal 70.1 mW); 1.37 % (9.58 mV) on VDD and 1.35 %
       (9.42 mV) on VSS; its goals pass
   * - hand-off timing models against the routed block
     - 12 arcs at each corner, none beyond 5 ps; the bad model fails
   * - setup, hold and input port hold on extracted wires
     - hold at every input port 18.2 ps or more at FF (floor 10 ps) in both modes; the 1000 ps
       floor case fails as it must
   * - hold record of the stages, with the sign-off power table
     - 5,733 hold cells (scan 2,734, input ports 1,101, flop to flop 1,046, macro inputs 824, other
       28), as in run layout-14
   * - hold cells against release 2.1's target, none outside hold repair
     - 5,733 against 11,865, 91,691 placed cells; 3,147 hold buffers, 3,100 inserted and 47 resized
       by hold repair, none driving an output port; the bad cases fail
   * - the stages' constraints carry the sign-off budgets alone
     - the tree, global-route, route and final constraints pass; the bad cases fail
   * - manufacturability rules
     - 0 um trunk wire off M6 and M7, 0 padding faults, 0 shapes on reserved tracks; the three bad
       blocks fail
   * - clock groups on the routed block
     - every port register and macro clock pin within 30 ps of the flops' mean at both corners
   * - floorplan and scan targets
     - pass (utilization 44.95 % at freeze)
   * - utilization, SLVT share and the cell area at RTL freeze
     - 13,137.1 um² of cells at freeze against 13,710; SLVT 4.60 % of the synthesized and 4.42 %
       of the routed cells
   * - scan shift through every chain
     - 17 chains, 1,368 shift cycles
   * - control outputs known after reset
     - 12 outputs known after reset, on the RTL and the synthesized netlist
   * - reset synchronizer unit bench
     - 4,000 trials; its bad case fails
   * - header log inputs behind registers
     - pass; its bad case fails
   * - static drop at the timer's default activity (probe)
     - 8.72 % on VDD and 8.61 % on VSS, no verdict

The release run
---------------

``signoff run signoff/rxc.toml --release`` ran at eight jobs in the same clone, on the same build,
in 39 minutes (2,354 s), started when the sign-off step of ``make signoff`` had finished::

    PASS  lock         3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        6 of 6 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS rxc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives ``release: true`` and nothing open; the pending list is empty.

Figures against the README
--------------------------

Every figure of the README's two tables that the sign-off command gives was read again in this
build and matches (the record check compared them within 2 %): 91,691 placed cells, 57.5 mW of cell
power over the workload and 67.3 mW over its busiest window, setup +19.2 ps at SS, hold +4.2 ps at
FF, +9.8 ps at TT and +14.9 ps at SS, static drop 1.36 % and 1.37 % over the window, the die of
57,093.5 um². The project's own figures (5,733 hold cells, hold at every input port 18.2 ps or more
on the flow's extraction, the abstract's 1,176 and 741 open tracks, the rule check's zeros, the
SLVT share of 4.42 %, the clock groups) came out as in runs layout-14 and signoff-07.

What failed or was not checked
------------------------------

Nothing failed. Not checked here: the drc windows that no draw read (329 of 589 after the three
draws of run signoff-07; the release build's own run read 118), a placement of several copies or a
chip-level route over the block, and the macro input slews beyond the kit's tables, which no check
judges (design review, row 45).
