# rxc: flit-mode PCIe 6 receive checker

rxc checks everything that arrives on one x8 port of a 144-lane PCIe 6 switch while the link runs in
flit mode. A 512-bit beat arrives from the PHY every cycle of the 1.0 GHz core clock. The block checks
the 64-bit flit CRC, the flit sequence numbers and the partner's Ack/Nak, parses up to four TLP headers
per cycle, checks format, length, type, poison and ECRC, keeps the receive credits of two VCs, holds
each flit in a 32-slot buffer until its verdict, and forwards good flits and one descriptor per TLP to
the switch core. Errors are recorded in AER registers that the 400 MHz management ring reads and
writes. It is one flat ASAP7 block with 14 SRAM macros, timed at SS 0.63 V 100 C and FF, and the
switch places 18 copies of it.

![rxc routed block](runs/pictures/block.png)

The layout of release 2.2 (run eco-02): macros outlined and named, standard cells shaded by unit,
long signal wires dimmed, supplies left out (`make readme-picture`). The PHY is on the west (left)
edge and the switch core on the east.

## Targets and results

Release 2.2 is release 2.1's routed block with a functional ECO (specification, Release 2.2 ECO).
The bench's new run `meets` found two register changes that release 2.1's RTL applied too late, and
the SRAM inputs, whose slew nothing had judged, were up to 304.4 ps at SS against the views' tables,
which end at 227 ps (run slew-01). The ECO fixes both on release 2.1's database, so its outline,
pins, abstract, grid, placement, clock tree and routes stay but for the ECO's own cells and their
neighbours. Its figures come from the sign-off run with `--record` on the ECO's layout, run
signoff-08 ([runs/signoff-08-release-2.2.rst](runs/signoff-08-release-2.2.rst)), unless a row names
another source. Release 2.1's figures are those of its own records (runs signoff-07 and
release-2.1). Figures that rest on the typical-only SRAM views (power, IR drop, timing and slew at
the macros) are estimates.

Release 2.2's own targets:

| Target | Limit | Release 2.2 | Release 2.1 | Source (release 2.2) |
|---|---|---|---|---|
| Slew at every SRAM input, SS, TT and FF | at most 217 ps (the views' tables end at 227 ps) | 130.9 ps at SS and 93.4 ps at FF on sign-off's extraction, 0 pins over | 304.4 ps at SS; 66 pins over 217 ps, 47 past the tables | sign-off electrical; `make macro-slew` |
| Cells the ECO adds | at most 1 % of release 2.1's placed cells (92,607 placed) | 604 (0.66 %): 92,295 placed | 91,691 | sign-off placement and frozen |
| Bench, the two same-cycle cases | every alignment the interface distinguishes, against the reference model | run meets passes: 48 cases of the header log's order, 26 of the enable write; 6 planted faults fail it | not in the bench; release 2.1's RTL fails meets in 12 checks | sign-off bench, gatesim; `make bench-faults` |
| Integration trial | every chip net on its own reserved track, no router marker, no chip wire on a block shape | stacked and mirrored pairs: 2,352 of 2,352 M6 and 741 of 741 M7 nets on track on guided routes, 0 markers, 0 overlaps | not built | `make handoff` (run trial-01) |
| drc windows read | at least 90 % of 589 | 414 (70.3 %) in the sign-off command's ten draws, each passing with no marker outside the stock rules; the other 175 by the stand-in check of the kit's deck (`make drc-unread`), with 8 markers of one rule (LIG.SDT.S.8), all inside the kit's own DFFASRHQNx1 cells; not met by the command alone | 260 (44 %) | sign-off drc, `--seed` draws (run signoff-08) |
| Release 2.1's goals | cell power 59.5 mW, 70.1 mW busiest window, 97,844 placed cells, 11,865 hold cells | 57.6 mW, 67.4 mW, 92,295, 5,759 | 57.5 mW, 67.3 mW, 91,691, 5,733 | sign-off goals, `signoff/rxc_busy.toml`, `make hold-cell-check` |
| Outline, pins, reserved tracks | release 2.1's | the same outline, abstract and pin file byte for byte; 1,176 of 1,176 on M6, 741 of 741 on M7 | the same | `make handoff` |

The specification's targets:

| Target | Limit | Release 2.2 | Release 2.1 | Source (release 2.2) |
|---|---|---|---|---|
| Core clock, setup | 1.0 ns, no negative slack | WNS +19.2 ps at SS (func); +156.4 ps at TT, +197.8 ps at FF; shift +4.74 ns at SS | +19.2 ps at SS; +156.4, +197.5 ps | sign-off slack, both modes, SS, TT and FF |
| Hold | no negative slack | +4.0 ps at FF, +9.9 ps at TT, +15.0 ps at SS | +4.2, +9.8, +14.9 ps | sign-off slack |
| Hold at every input port at FF | at least 10 ps | +18.5 ps or more in `make routed-timing` (`phy_rx_data[340]`) | +18.2 ps or more in `make routed-timing` | `make routed-timing` |
| Line rate, east data port | 100 % | 100 % | 100 % | bench run workload |
| Ack/Nak latency | at most 7 edges | 5 edges | 5 edges | bench run workload |
| Descriptor drain, 22-byte TLPs | one per cycle while queued | 100 % | 100 % | bench run small |
| Static IR drop per rail | 3 % | 1.36 % (9.55 mV) over the whole workload run; 1.37 % (9.58 mV) over its busiest window | 1.36 %; 1.37 % | sign-off ir; `signoff/rxc_busy.toml` |
| Standard-cell area of the scan netlist at RTL freeze | at most 13,710 um2 | 13,137 um2 (the netlist of release 2.0, which release 2.2's layout keeps but for the ECO) | 13,137 um2 | `make area-vt-check` |
| Die area | the outline that 45 % gives at freeze | 57,093.5 um2 (189.648 x 301.050 um) | 57,093.5 um2 | sign-off goals |
| Cells | about 48,000 planned; locked ceiling 96,000 | 77,479 in the synthesis of release 2.2's RTL (17,970 registers); 92,295 placed | 77,638 (17,968 registers) | sign-off size |
| Manufacturability rules | 0, 0, 0 | 0 um trunk wire off M6/M7, 0 padding faults, 0 shapes on reserved tracks | 0, 0, 0 | `make rule-check` |
| SLVT share | at most 35 % of cells | 4.76 % of the routed block's cells | 4.42 % | `make area-vt-check` |
| Port registers, macro clock pins | within 30 ps of the flops' mean | ports within 11.8 ps (SS) and 9.2 ps (FF), macros within 6.8 and 4.1 ps | 12.0, 9.0 ps; 6.9, 3.9 ps | `make clock-report CLOCK_EXTRACT=1`; sign-off clocks |
| Router markers, opens and shorts | 0 | 0 | 0 | sign-off routing |
| DRC and LVS | no class beyond a stock block's; every pin traced | drc passes (0 markers outside the stock rules) on every draw; lvs passes | pass | sign-off drc and lvs |
| Coverage | 90 % lines and branches | 100 % lines, 99.3 % branches | 100 %, 99.3 % | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | sign-off mutants |
| Timing models | within 5 ps of the routed block on the compared arcs | within 0.34 ps at both corners | within 0.34 ps | `make view-check` |
| Landing checks | about 20 minutes | 4.0 minutes in a clean clone of commit 907ed15, 21 steps passing (7.3 minutes and 19 steps at commit d0e2de6) | 7.7 minutes | `.ci/run` with an empty HOME |

What the ECO gave away: setup at SS is unchanged at +19.2 ps, hold at FF is 0.15 ps lower, and the
worst setup at a macro input at SS fell from +88.2 ps to +59.4 ps (`g_bank[0]/wd_in[216]`), since
the new buffers sit on those paths (design review, Release 2.2). The router's routed repair, which reads the same limit, buffered
428 macro nets that already met it, at its 60 % aim for the inputs of blocks, and those buffers are
436 of the 604 cells (run eco-02).

## Releases

Release 2.2 is commit 79fbf71. From a clean clone of it with an empty HOME, `make signoff` ran end
to end in 95 minutes with all 22 steps passing: it rebuilt release 2.1's routed block with the DEF
of runs layout-14 and signoff-07, ran the ECO to the DEF of runs eco-02 and signoff-08 (MD5
`5c0a7bcf...`), passed the hand-off views and the integration trial, gave `SIGNOFF PASS rxc: 30
passed` with the lock compared and the record within 2 % of runs/signoff.csv, and passed the
busiest window's goals and every check of the project's own. `signoff run signoff/rxc.toml --release` then passed in the same clone in 39 minutes: `SIGNOFF PASS rxc: 30 passed`, with the release bars and nothing open. Both are recorded in
[runs/release-2.2.rst](runs/release-2.2.rst). The commits after 79fbf71 change only documents and
run records, and add the stand-in drc on the windows that no draw read (`make drc-unread`), which is
no input of the build. Release 2.2 replaces release 2.1 as the product, and a copy of it takes the
place of a release 2.1 copy in the chip's floorplan unchanged (integration notes, Changes in release
2.2). It was reviewed before release (design review, rows 48 to 58).

Release 2.1 stays buildable from its own commit: `git checkout 00d7dff && make signoff` builds its
layout and sign-off, as recorded in [runs/release-2.1.rst](runs/release-2.1.rst); `make layout` at
any later commit still builds release 2.1's routed block, on which the ECO runs. Release 2.0 is
commit ec7b242 ([runs/release-2.0.rst](runs/release-2.0.rst)), release 1.1 commit 767ec60
([runs/release-1.1.rst](runs/release-1.1.rst)) and release 1.0 commit 0c40933
([runs/release-1.0.rst](runs/release-1.0.rst)); each builds from its own commit the same way.

## The 1.1 GHz grade

The next job is a faster speed grade: the same block, pins and outline with the core clock at 909 ps
at SS, and every other clock, mode, uncertainty and port budget as the specification's. Its limits
are locked as `signoff/rxc_fast.limits.toml`, and `signoff/rxc_fast.toml` signs it off, for now on
release 2.2's layout as it stands, with the grade's functional constraints in `constraints/fast/`.
Release 2.2 stays the product, and nothing of its build changes.

The bench no longer rests on a latency measured at one core period. The interface states the core
cycle in which a ring write applies and a read samples, from both clock periods and their phase
(interface, When an access takes effect), and run meets aligns every timed write from the measured
periods by that rule, compares each landing with the window and fails if a declared alignment is not
reached. Every run passes on release 2.2's RTL at 1.0, 0.95 and 0.909 ns with the ring at 2.5 ns, in
the simulator and, at 1.0 and 0.909 ns, under the sign-off command (`--only lock,design,bench` of
both configurations), and at 1.0 and 0.909 ns on release 2.2's synthesized and final netlists from
three random starts and all ones (`--only gatesim` of both configurations, 24 of 24 items each, at
commit c8c8ba2), and run meets also at core periods from 0.3 to 2.0 ns. Release 2.1's RTL fails
run meets at 1.0 and 0.909 ns. Run meets also times a status read, a mask write and a head removal
against an error around their landing. The eleven planted faults of `make bench-faults` each fail
run meets at both periods with a compared value, and the bench's own checks fail on their bad cases
(`make bench-check-cases`). Coverage and mutants are as before. On release 2.2's layout the clock
trees and the toggle's wire bring the toggle to the synchronizer 55 to 126 ps earlier, against the
core clock there, than the clock pins alone would, so a write applies from cycle 11 or 12 after its
last ring word at 1.0 ns and from cycle 12 or 13 at 909 ps (run speed-01). The bench's figures here
come from commit 907ed15.

Release 2.2's routed block misses the grade (run speed-01, from the sign-off command's timing at
909 ps with the configuration of commit 2b8c7eb, which later commits leave as it is):

| Figure at 909 ps | Release 2.2's block | Source |
|---|---|---|
| Setup at SS | −71.8 ps, 548 of 37,722 endpoints, TNS −11.98 ns | sign-off slack (`signoff/rxc_fast.toml`) |
| Setup at TT and FF | +65.4 ps and +106.9 ps (`dl_tx_next_seq[0]`) | sign-off slack |
| Hold at FF | +4.0 ps | sign-off slack |
| South inputs (229 ps inside the cycle) | −15.0 ps, through two input hold buffers | `make speed-baseline` |
| Cell power over the workload | 63.0 mW (57.6 mW at 1.0 ns) | sign-off power, an estimate |
| Static drop | 1.45 % (10.15 mV) | sign-off ir, an estimate |
| Standard-cell area left at 45 % of the fixed outline | 25.7 um² (the routed block stands at 47.41 %) | `make area-vt-check` figures |

The misses are deep logic cones, not wires or skew: the ECRC compare of the open TLP (depth 26), the
start finder's ECRC term stages (XOR trees of 20 to 22 levels), the credit decisions in slot order
(depth 34 to 38), the parser's ripple adders, the descriptor path to header queue bank 0 and the
south inputs' hold buffers. Run speed-01 gives each class's paths and the RTL, floorplan and flow
changes that closing 1.1 GHz would need, with their gains and costs; the grade's job starts from it.

## What is closed and open

Closed: the specification and interface, the integration notes
([doc/integration.rst](doc/integration.rst)), the two replay models (`make model`), the full RTL at 4
header slots with all 14 macros and release 2.2's RTL patch, the self-checking bench (the eleven
locked runs and the run meets, passing under the sign-off command and in the four-state simulator,
with the planted faults of `make bench-faults`), the reset synchronizer's unit bench, coverage and
mutants, constraints for the func and shift modes, the SRAM input limit, the floorplan, the power
grid with minimum-width M6 and M7 straps, scan (17 chains), clock tree, the hold repair by path class
with its record and checks, routing, the ECO of release 2.2, GDS, the hand-off views (`make
handoff`) with an abstract that keeps every reserved track open, the integration trial on it, timing
models checked against the block, the rule check, the equivalence of the routed netlist with
release 2.2's RTL, the cycle in which a ring access takes effect at any pair of clock periods, the
bench at any core period with its landing check and alignment counts, the 1.1 GHz grade's sign-off
configuration and its baseline (run speed-01), and the hold record on release 2.2's routed block.
Every target of release 2.2 is met but the share of the die that the sign-off
command's drc reads (below), and [signoff/](signoff/) lists nothing as pending.

Open:

- mutants 16 and 102 survive; no stimulus at the ports tells either apart, which the design review
  shows (section The surviving mutants);
- the clock gate of the parser's older window beat saves only clock power, so no bench can catch a
  gate that is always enabled (design review, section Release 2.0);
- the 1.1 GHz grade: release 2.2's block misses setup at SS by 71.8 ps (run speed-01); the grade's
  own goals and closure come with its job;
- run meets resolves 10 of its 32 ECRC Check Enable landings to one cycle; the other 22 have no
  read-out in the landing cycle by design and read K+4 or K+5 (design review, row 62). It times the
  Uncorrectable Mask and an error status read, not the Correctable Mask, the severity or the
  control enables. With the core at 1.0 ns and the ring at 3.0 ns or slower it ends on its watchdog,
  and at 1.0 ns it takes 58,798 of the watchdog's 60,000 cycles;
- the integration trial passes on routes guided along the reserved tracks; on the global router's
  own plan 29 M6 and 25 M7 chip nets of the stacked pair leave their tracks near the copies' edges,
  so the chip must guide its nets across a copy (run trial-01). The trial routes no pin net, places
  no MY or R180 copy, and checks the minimum and wide-metal spacings but none of the LEF58 rules;
- the ECO's routed repair added 436 buffers to macro nets that met the limit (run eco-02);
- the static IR figures are the block's own share with the supply at every M9 strap; the chip's grid
  above adds to them. The project's default-activity probe reads 8.72 % (VDD) and 8.61 % (VSS), as
  on release 2.1 (`make ir-review`);
- tool: the sign-off command's drc draws skip the windows over the SRAM macros, whose layout is a
  black box (3 of the 104 such windows in ten draws), so its draws read 414 of the 589 windows
  (70.3 %), not the 90 % asked. A new draw with the command's version 1.6d on this change read the
same 118 windows as run signoff-08's own. A check of the project's own stands in for the other 175: the kit's
  DRC deck on a clip of each, calibrated on 16 windows that the draws read. It found 103,974 markers
  in the stock rules and 8 in LIG.SDT.S.8, all inside the kit's DFFASRHQNx1 cells, whose bare
  layout breaks that rule too; it does not judge the 30 um latch-up rule on a clip (run signoff-08,
  DRC draws).

## Building

| Command | What it does |
|---|---|
| `make ci` | the landing checks that CI runs (this is the test command): the sign-off command's lock, design, bench, coverage and mutants at 1.0 ns and its lock, design and bench at 0.909 ns, the planted faults at both periods, the bench's check cases, the trial, header log, hold record and stage constraint checks' cases, and the flow through placement with its checks and the equivalence of the placed netlist, 21 steps |
| `make signoff` | everything from a clean checkout: synthesis, release 2.1's layout to GDS, release 2.2's ECO on it, the hand-off views with the integration trial, the sign-off of the release block and over the workload's busiest window, and the project's own checks |
| `make synth`, `make place`, `make layout` | synthesis, layout through placement, layout to GDS of release 2.1 (with the hold repairs after the tree, on the global routes and after detailed routing) |
| `make eco` | release 2.2: the RTL patch of eco/ applied to a copy (`make eco-rtl`), its synthesis for the equivalence check, and the ECO session on release 2.1's routed block, to GDS in build/eco |
| `make macro-views`, `make macro-slew` | the SRAM views with the input transition limit, and the slew at every macro input of the release block at SS and FF on the flow's and sign-off's extraction |
| `make integration-trial` | two copies of the abstract in a small top with a chip net on every reserved track, routed and checked against the abstract and the GDS, after the check's own cases (run by `make handoff`) |
| `make bench-faults` | the planted faults that the bench's run meets must catch, each on a patched copy of release 2.2's RTL, at 1.0 and 0.909 ns, each with a compared value |
| `make bench-check-cases` | the bench's own checks (slot, edge grid, case files) against committed bad cases, each of which must fail |
| `make drc-unread` | the kit's DRC deck on the windows that no sign-off drc draw read, calibrated on windows that the draws read, with its bad case |
| `make handoff` | hand-off views of the release layout in build/handoff: GDS, netlist, LEF abstract with the reserved tracks open and its track count (the tool's own abstract must fail it), SPEF, Liberty at the slow and fast corners, pin order, constraints and the rule check report |
| `make view-check` | the hand-off timing models against the timer on the routed block, with a bad model that must fail |
| `make routed-timing` | setup and hold of both modes at SS and FF on extracted wires, and hold at every input port against its 10 ps floor, with a floor that must fail; `make routed-timing-fast` does the same for the 1.1 GHz grade's func mode |
| `make speed-baseline` | the 1.1 GHz grade's failing paths at SS and thin hold at FF on sign-off's extraction, grouped by class and unit, and each port group against its budget; it reads `signoff run signoff/rxc_fast.toml --only timing --out build/signoff-fast-timing` |
| `make hold-record` | hold slack at FF of every endpoint by path class at each saved stage (release 2.1's stages, then release 2.2's routed block), estimates against extraction, and every hold cell by the stage that inserted it (the ECO's 26 count as after detailed routing), with area and power (from the sign-off command's power table when present) |
| `make hold-cell-check CHECKS_DEF=...`, `make stage-constraints-check` | hold cells against release 2.1's target and no hold buffer outside hold repair or on an output port; the constraints of every stage carry the sign-off budgets alone; each with its bad cases |
| `make equiv EQUIV_NETLIST=...`, `make equiv-units EQUIV_NETLIST=...` | equivalence of a flat netlist with the RTL, whole and unit by unit |
| `make bench` | every run of the top-level bench in the simulator, on release 2.2's RTL, at 1.0 and 0.909 ns (`BENCH_PERIODS`) |
| `make reset-sync-check`, `make header-log-inputs-check` | the reset synchronizer's unit bench, and the trace showing that no input port reaches the header log's inputs without a register, each with its bad case |
| `make unit-synth` | synthesis with each unit and the parser's parts kept apart, for the area records (scripts/unit_breakdown.py) |
| `make grid-compare GRID_REFERENCE=...` | the floorplan's supply grid against a reference layout's, shape by shape |
| `make readme-picture` | the picture above, from the routed DEF (needs Python's matplotlib) |
| `make model` | the flit replay models (outside CI; needs the Debian package rumur) |

Build results go to `build/`, which may be a link to a larger disk. Runs and their records are in
[runs/](runs/).

## Tools

The project needs the machine's sign-off command, `signoff`, which judges every result; only its
SIGNOFF PASS counts as signed off. Synthesis, the router, the simulator and the equivalence checker are
named, with their versions and the steps they run, in [tools/README.rst](tools/README.rst).
OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, KLayout, Yosys, Verilator, Python 3 with
matplotlib (for the picture) and rumur (for `make model`) are used as installed. The functional SDC
sources the sign-off command's SDC helper (`at_mean_arrival`), which the top must have as well.
