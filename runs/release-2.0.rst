Release 2.0
===========

Release 2.0 is commit ec7b242. It was checked from a clean clone of that commit, made beside the
project's checkout with ``build/`` a link to an empty folder under /var/cache, with an empty HOME,
in two steps: the project's ``make signoff`` from the checkout to GDS, the hand-off views, the
sign-off command on the routed block and over the workload's busiest window, and every check of
the project's own, and then the sign-off command with the release bars, ``signoff run
signoff/rxc.toml --release``, with the lock compared. The release run was started once the sign-off
step of ``make signoff`` had finished, beside its later steps.

The RTL is the one frozen at commit 7ec3b74, with two register declarations moved ahead of their
use in commit 063f10f (the synthesized netlist is the same byte for byte). Commit ec7b242 changed
only the busiest-window step of ``scripts/signoff.sh``; the commits after it change only documents
and run records (``doc/``, ``README.md`` and ``runs/``), so the build inputs of the landed tree are
those of the release.

make signoff
------------

The whole script ran in 77 minutes (4,631 s) and ended with ``signoff: 16 passed, 0 failed``. The
sign-off step and the busiest-window run ran at eight jobs, one after the other.

The synthesized netlist (MD5 ``788b878f...``) and the placed DEF are those of runs layout-13 and
signoff-06, and the sign-off step's record check compared its figures with runs/signoff.csv, which
run signoff-06 wrote.

The sign-off step (``signoff/rxc.toml``, eight jobs)::

    PASS  lock         3 of 3 items passed
    PASS  slack        42 of 42 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        6 of 6 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS rxc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table:: Steps of make signoff
   :header-rows: 1

   * - Step
     - Result
   * - synthesis; layout to GDS
     - netlist and final DEF equal to those of runs layout-13 and signoff-06 (MD5 ``788b878f...``
       and ``ea752c3a...``)
   * - hand-off views
     - abstract with 1,176 of 1,176 M6 and 741 of 741 M7 reserved tracks usable; the tool's own
       abstract (0 of 1,176 and 0 of 741) and the small cases fail or pass as they must
   * - sign-off command
     - SIGNOFF PASS, 29 checks, lock and record included
   * - IR drop and cell power over the workload's busiest window (``signoff/rxc_busy.toml``)
     - 176.8 mW, of which 72.9 mW in cells (goal 79.8 mW); 1.37 % (9.59 mV) on VDD and 1.35 %
       (9.43 mV) on VSS; its goals pass
   * - hand-off timing models against the routed block
     - 12 arcs at each corner, none beyond 5 ps; the bad model fails
   * - setup, hold and input port hold on extracted wires
     - hold at every input port 17.3 ps or more at FF (floor 10 ps) in both modes; the 1000 ps
       floor case fails as it must
   * - manufacturability rules
     - 0 um trunk wire off M6 and M7, 0 padding faults, 0 shapes on reserved tracks; the three bad
       blocks fail
   * - clock groups on the routed block
     - every port register and macro clock pin within 30 ps of the flops' mean at both corners
   * - floorplan and scan targets
     - pass (utilization 44.95 % at freeze)
   * - utilization, SLVT share and the cell area at RTL freeze
     - 13,137.1 um² of cells at freeze against 13,710; SLVT 4.60 % of the synthesized and 3.71 %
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
     - 8.26 % on VDD and 8.59 % on VSS, no verdict

The release run
---------------

``signoff run signoff/rxc.toml --release -j 8 --out build/signoff-release`` ran in the same clone in
40 minutes (2,412 s), beside the last steps of ``make signoff``, and its report says
``release: true``::

    PASS  lock         3 of 3 items passed
    PASS  bench        15 of 15 items passed
    PASS  slack        42 of 42 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
          note: the deck ran on 118 of the die's 589 windows; --seed draws others
          note: 123176 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed
          note: survivor 16 (all): rtl/rxc_clock_gate.sv:9: ... inverted at pin CLK of u_header_log.g_stage[3].u_gate.u_icg
          note: survivor 102 (control): rtl/rxc_acknak.sv:43: ... stuck at 0 in 'rst || link_start', in the logic of u_acknak.expected_seq
    PASS  goals        6 of 6 items passed
    PASS  record       20 of 20 items passed
    SIGNOFF PASS rxc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing was pending, and the release bars held.

Figures against the README
--------------------------

.. list-table:: The README's release 2.0 figures against this build
   :header-rows: 1

   * - Figure
     - README (run signoff-06 and others)
     - Release build
   * - Setup WNS, SS; hold WNS, FF
     - +31.9 ps; +14.6 ps
     - the same (record within 2 %, same DEF)
   * - Cell power, whole run
     - 61.8 mW
     - 61.8 mW
   * - Cell power, busiest window
     - 72.9 mW
     - 72.9 mW
   * - Static drop, whole run; window
     - 1.37 %; 1.37 %
     - 1.37 %; 1.37 %
   * - Input port hold at FF
     - 17.3 ps
     - 17.3 ps
   * - Reserved tracks usable
     - 1,176 and 741 of all
     - 1,176 and 741 of all
   * - Cell area at RTL freeze
     - 13,137 um²
     - 13,137.1 um²

A first clean clone of commit 063f10f ran the same ``make signoff``. Every step passed but the
busiest-window run, which had been given only power, ir and goals: the sign-off command then erred
on the locked goals (line rate, Ack/Nak latency, die area) for want of the bench's and placement's
figures, while the window's own goal passed (72.9 mW). Commit ec7b242 gives that run the bench and
placement as well. A release run started on that clone was stopped when the fix was made, and
both runs above are of ec7b242.

Not checked
-----------

* The drc check reads 118 of the die's 589 windows, the command's choice, as in release 1.1.
* No chip-level placement of several copies and no chip wire on the reserved tracks.
* The power, IR and macro timing figures rest on the typical-only SRAM views and are estimates.
