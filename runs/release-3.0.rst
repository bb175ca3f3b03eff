Release 3.0
===========

Release 3.0 is commit fb1310c. It was checked from a clean clone of that commit, made beside the
project's checkout with ``build/`` a link to an empty folder under /var/cache, with an empty HOME, by
the project's ``make signoff``: synthesis and release 3.0's layout to GDS, release 2.2's routed
block built from its own commit 79fbf71 for the sign-off command's frozen check, the hand-off views
of both grades with the integration trial, the sign-off command on both grades with the release
bars, both grades' busiest windows, and every check of the project's own. The sign-off figures that
the release bars compare with were recorded beforehand, on the same layout built in the project's
checkout (``signoff run ... --record`` of each grade), because the sign-off command writes its
record only in a run of its own.

Commit fb1310c holds the RTL, constraints, flow, checks and sign-off configurations of release 3.0
and the record of run signoff-09. The commits after it change only documents and run records. The
clone was made at 17:49 UTC with ``build/`` a link to an empty folder, and ``make signoff`` ran with
an empty HOME and nothing else in its environment but PATH and LANG.

make signoff
------------

The whole script ran in 130 minutes (17:49 to 19:58 UTC) and ended with ``signoff:
26 passed, 0 failed``. Synthesis and the layout gave the netlist and the routed DEF of
run speed-04 byte for byte (DEF MD5 ``afdc2bae...``, netlist MD5 ``d62e9754...``), and release
2.2's routed block came out of its own commit with the MD5 of runs eco-02 and signoff-08
(``5c0a7bcf...``).

The sign-off steps, eight jobs each, with the release bars and the record of run signoff-09::

    SIGNOFF PASS rxc_fast: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rxc: 30 passed; not applicable: antenna, rebuilt, levels, faults

Each passed ``record`` with 20 of 20 items, its figures within 2 % of runs/signoff.csv, and
``frozen`` with no change to release 2.2's ports, pins, pin order and outline. The busiest windows
(``--only bench,placement,power,ir,goals``)::

    busiest window at 909 ps (140 to 3770 ns):  cell power 75.9 mW (goal 77.1), drop 1.46 % VDD, 1.43 % VSS
    busiest window at 1.0 ns (150 to 4150 ns):  cell power 69.0 mW (goal 70.1), drop 1.37 % VDD, 1.35 % VSS
    each: PASS placement, bench, power, ir and goals; SIGNOFF PARTIAL, as --only gives

.. list-table:: Steps of make signoff
   :header-rows: 1

   * - Step
     - Result
   * - synthesis
     - passed
   * - layout to GDS
     - passed
   * - release 2.2's routed block from its own commit
     - passed
   * - design file of the 1.1 GHz grade
     - passed
   * - hand-off views of both grades and the integration trial
     - passed
   * - sign-off command with the release bars, 1.1 GHz grade
     - passed
   * - sign-off command with the release bars, 1.0 GHz
     - passed
   * - IR drop and cell power over the workload's busiest window, 1.1 GHz grade
     - passed
   * - IR drop and cell power over the workload's busiest window, 1.0 GHz
     - passed
   * - slew at every SRAM input on both extractions
     - passed
   * - path classes, port groups and the crossing's offset at 909 ps on sign-off's extraction
     - passed
   * - hand-off timing models against the routed block
     - passed
   * - setup, hold and input port hold on extracted wires, both grades
     - passed
   * - hold record of the stages, with the sign-off power table
     - passed
   * - hold cells against release 2.1's target, none outside hold repair
     - passed
   * - the stages' constraints carry the sign-off budgets alone
     - passed
   * - manufacturability rules
     - passed
   * - clock groups on the routed block
     - passed
   * - floorplan and scan targets
     - passed
   * - utilization, SLVT share and the cell area at RTL freeze
     - passed
   * - scan shift through every chain
     - passed
   * - control outputs known after reset
     - passed
   * - reset synchronizer unit bench
     - passed
   * - header log inputs behind registers
     - passed
   * - planted faults that the bench's run meets must catch
     - passed
   * - static drop at the timer's default activity
     - passed

A first clean clone, of commit 6265ad6, ran every build step and the project's checks in the same
way, and its layout had the same DEF MD5, but its two sign-off steps stopped at once: they asked for
the release bars and a new record in one run, which the sign-off command refuses ("CI and releases
compare figures with the record; write it in a run of your own"). The record was then written in
run signoff-09, and ``make signoff`` now runs the release bars alone.

Not run by ``make signoff``: the stand-in drc on the windows that no sign-off draw reads (``make
drc-unread``, about 45 minutes on release 2.2), which was not run on release 3.0.

