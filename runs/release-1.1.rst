Release 1.1
===========

Release 1.1 is commit 767ec60. It was checked from a clean clone of that commit, made beside the
project's checkout with ``build/`` a link to an empty folder, with an empty HOME, in two steps: the
project's ``make signoff`` from the checkout to release 1.0's GDS, the strap ECO, both sign-off
configurations and every check, and then the sign-off command with the release bars on the ECO's
configuration, ``signoff run signoff/rxc_eco.toml --release``, with the lock compared. The release
run was started once the ECO's own sign-off step had finished, beside the later steps of
``make signoff``. A first start of it beside the release 1.0 sign-off step was stopped after ten
minutes, when the two runs together left 6 GB of memory free.

The commits after 767ec60 change only documents and run records (``doc/``, ``README.md`` and
``runs/``), so the build inputs of the landed tree are those of the release.

make signoff
------------

The whole script ran in 124 minutes (7,465 s) and ended with ``signoff: 17 passed, 0 failed``.
Both sign-off steps ran at eight jobs, one after the other.

Release 1.0 rebuilt unchanged: the synthesized netlist and the final DEF have the MD5 checksums of
release 1.0's own release build (``b7fe3a55...`` and ``c42a6631...``), and the ECO's DEF is the one
that run signoff-05 judged (``981c043b...``).

The sign-off step of release 1.0 (``signoff/rxc.toml``, eight jobs, 41 minutes)::

    PASS  slack        42 of 42 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS rxc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The sign-off step of the ECO (``signoff/rxc_eco.toml``, eight jobs, 40 minutes)::

    PASS  frozen       18 of 18 items passed
    PASS  slack        42 of 42 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
          note: the deck ran on 128 of the die's 640 windows; --seed draws others
          note: 212371 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  routing      5 of 5 items passed
    PASS  goals        8 of 8 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS rxc: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both record checks compared the run's figures with runs/signoff.csv, which run signoff-03 wrote on
release 1.0, and all were within 2 %. The report of the release 1.0 step was overwritten by the
release run, which has the same name; its lines above are from the log of ``make signoff``.

.. list-table:: Steps of make signoff
   :header-rows: 1

   * - Step
     - Result
   * - synthesis; layout to GDS, release 1.0 (two steps)
     - netlist and DEF equal to release 1.0's
   * - metal-only ECO
     - 362 M6 and 227 M7 straps of 0.032 um; 137,917 V5, 22,717 V6 and 132,504 V7 cuts; 507, 273 and 572 cuts and two VSS straps left out at the grid's edges; timing of both modes at SS and FF as in run eco-01, thinnest input hold at FF +17.7 ps (``scan_in[10]``)
   * - hand-off views
     - abstract with 1,225 of 1,225 M6 and 772 of 772 M7 reserved tracks usable; the bloated abstract, release 1.0's abstract (983 and 620) and the 17 small cases fail or pass as they must
   * - sign-off command, release 1.0
     - SIGNOFF PASS, 29 checks
   * - sign-off command, ECO
     - SIGNOFF PASS, 30 checks, frozen included
   * - IR drop over the workload's busiest window, ECO
     - 192.7 mW, 1.0466 % (7.33 mV) on VDD and 1.002 % (7.01 mV) on VSS
   * - hand-off timing models against the routed block
     - 12 arcs at each corner, none beyond 5 ps; the bad model fails
   * - manufacturability rules
     - 0 um trunk wire off M6 and M7, 0 padding faults, 0 shapes on reserved tracks
   * - clock groups on the routed block
     - port registers within 16.7 ps (SS) and 14.7 ps (FF) of the flops' mean, macro clock pins within 9.2 and 7.2 ps
   * - floorplan and scan targets
     - pass (utilization 44.92 % at freeze)
   * - utilization and SLVT share
     - SLVT 3.17 % of the synthesized and 4.62 % of the routed cells
   * - scan shift through every chain
     - 17 chains, 1,649 shift cycles
   * - control outputs known after reset
     - 12 control outputs known, on the RTL and the netlist
   * - reset synchronizer unit bench
     - pass, and its bad case fails
   * - header log inputs behind registers
     - pass, and its bad case fails
   * - static drop at the timer's default activity, ECO
     - 25.90 mV (3.70 %) on VDD, 25.82 mV (3.69 %) on VSS; no verdict

Release run
-----------

``signoff run signoff/rxc_eco.toml --release -j 8`` in the same clone, started when ``make signoff``
had reached its IR window step, passed in 43 minutes, with ``release`` set in its report::

    PASS  lock         2 of 2 items passed
    PASS  frozen       18 of 18 items passed
    PASS  slack        42 of 42 items passed
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  routing      5 of 5 items passed
    PASS  goals        8 of 8 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS rxc: 30 passed; not applicable: antenna, rebuilt, levels, faults

Lock passed, because the clone stands beside the locked files. Nothing is pending.

Figures against the README
--------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - README (release 1.0, run signoff-03)
     - Release 1.1 (ECO sign-off step)
   * - Setup WNS, func SS / TT / FF
     - +28.9 / +157 / +197 ps
     - +28.9 / +157.2 / +196.7 ps
   * - Setup WNS, shift SS
     - +4.75 ns
     - +4.75 ns
   * - Hold WNS, FF / TT / SS
     - +15.5 / +25.8 / +37.8 ps
     - +15.5 / +25.7 / +38.2 ps
   * - Static IR drop, whole run, VDD / VSS
     - 1.02 / 1.03 %
     - 1.04 / 1.00 % (7.29 / 6.98 mV)
   * - Power, whole workload run
     - 179.6 mW
     - 179.6 mW
   * - drc markers outside the stock rules
     - 0
     - 0 (212,371 stock markers; 215,322 on release 1.0)
   * - Mutants, all and control
     - 29 of 30, 20 of 20
     - 96.7 % and 100 % (29 of 30, 20 of 20)
   * - Coverage, lines and branches
     - 99.8 %, 99.1 %
     - 99.8 %, 99.1 %
   * - Frozen against release 1.0
     - not applicable
     - 18 of 18; 0 cells added, removed, resized or moved; 2 nets rerouted (VDD, VSS)
   * - Reserved tracks usable by a chip wire, M6 / M7
     - 983 / 620 (by the new check)
     - 1,225 / 772

Not checked or not run
----------------------

* drc read 128 of the 640 windows of the die, as the command chooses; no other seed was run.
* No chip wire was routed on the freed tracks, and no copy of the block was placed in a top level.
* The release 1.0 step's report.json was overwritten (see above); its verdict stands in the log.
* A landing-check dry run (``.ci/run`` in a clean clone of 767ec60, empty HOME) took 7.4 minutes with
  14 steps passing; it ran before the release clone and is not part of the release record.
