Release 1.0
===========

Release 1.0 is commit 0c40933. It was checked from a clean clone of that commit, made beside the
project's checkout with ``build/`` a link to an empty folder, with an empty HOME, in two steps: the
project's ``make signoff`` from the checkout to GDS and every check, and then the sign-off command
with the release bars, ``signoff run signoff/rxc.toml --release``, with the lock compared.

The commits after 0c40933 change only documents and run records (``doc/``, ``README.md`` and
``runs/``), so the build inputs of the landed tree are those of the release.

make signoff
------------

The whole script ran in 99 minutes (5,933 s) and ended with ``signoff: 14 passed, 0 failed``.
Synthesis and the layout, hold ECO included, gave the same synthesized netlist and final DEF as the
layout of run signoff-03 (same MD5 checksums), and the hand-off gave the same abstract and Liberty
models. Its sign-off step ran the whole configuration at four jobs in 69 minutes::

    PASS  lock         2 of 2 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS rxc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's figures with runs/signoff.csv, which run signoff-03 wrote, and
all were within 2 %. Lock passed, because the clone stands beside the locked files.

.. list-table:: Steps of make signoff
   :header-rows: 1

   * - Step
     - Result
   * - synthesis, layout to GDS
     - netlist and DEF equal to those of run signoff-03
   * - hand-off views
     - abstract with 1,225 of 1,225 M6 and 772 of 772 M7 reserved tracks open; the bloated
       abstract and the six small cases fail as they must
   * - sign-off command
     - SIGNOFF PASS, 29 checks
   * - IR over the workload's busiest window
     - 192.7 mW, 1.0249 % (7.17 mV) on VDD and 1.0373 % (7.26 mV) on VSS
   * - hand-off timing models against the routed block
     - 12 arcs at each corner, none beyond 5 ps; the bad model fails
   * - manufacturability rules
     - 0 um trunk wire off M6 and M7, 0 padding faults, 0 shapes on reserved tracks
   * - clock groups on the routed block
     - port registers within 16.7 ps (SS) and 14.8 ps (FF) of the flops' mean, macro clock pins
       within 9.3 and 7.3 ps
   * - floorplan and scan targets, utilization and SLVT share
     - 44.92 % at RTL freeze, 50.24 % as routed, SLVT 4.62 %
   * - scan shift, reset X-check, reset synchronizer bench, header log inputs
     - pass (17 chains, 1,649 cycles; 12 control outputs known)

Figures against the README
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - README (run signoff-03)
     - make signoff
   * - Setup WNS, func, SS / TT / FF
     - +28.9 / +157 / +197 ps
     - +28.9 / +157 / +197 ps
   * - Hold WNS, FF / TT / SS
     - +15.5 / +25.8 / +37.8 ps
     - +15.5 / +25.8 / +37.8 ps
   * - Power, whole workload run (estimate)
     - 179.6 mW
     - 179.6 mW
   * - Static IR drop, VDD / VSS (estimate)
     - 1.02 / 1.03 %
     - 1.02 / 1.03 %
   * - Die area
     - 61,886.5 um2
     - 61,886.5 um2
   * - Cells (the command's count)
     - 88,237
     - 88,237
   * - Mutants, all / control
     - 29 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
   * - Coverage, lines / branches
     - 99.8 / 99.1 %
     - 99.8 / 99.1 %

Release run
-----------

``signoff run signoff/rxc.toml --release -j 8 --out build/signoff-release`` then ran in the same
clone on the layout that ``make signoff`` had built, with the release bars, in 43 minutes::

    PASS  lock         2 of 2 items passed
    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
          note: the deck ran on 128 of the die's 640 windows; --seed draws others
    PASS  mutants      2 of 2 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS rxc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report marks the run as a release, and its figures equal those of the whole run above (setup
+28.9 ps, hold +15.5 ps, 179.6 mW, IR 1.03 %, mutants 29 of 30 and 20 of 20). Nothing failed in
either run, and nothing is pending.

Not checked
-----------

Antenna (the kit has no rules), frozen and rebuilt (nothing listed), levels (no hardened
partition) and faults (no planted fault listed) were not applicable in either run. The drc deck ran
on the windows that the command chooses (128 of 640 in the whole run). Figures that rest on the
typical-only SRAM views (power, IR drop, timing through the macros) are estimates.
