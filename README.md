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

The layout of release 2.1 (run layout-14): macros outlined and named, standard cells shaded by unit,
long signal wires dimmed, supplies left out (`make readme-picture`). The PHY is on the west (left)
edge and the switch core on the east.

## Targets and results

Release 2.1 is release 2.0 with its hold repair done again: the same RTL, netlist, outline, macro
placement, pins, abstract, placement and clock tree, and 5,733 hold cells where release 2.0 had
23,730. Its figures come from the sign-off run with `--record` on the layout of run layout-14, run
signoff-07 ([runs/signoff-07-release-2.1.rst](runs/signoff-07-release-2.1.rst)), unless a row names
another source. The layout is that of the flow of commit 36ba9c2, which the release commit 00d7dff
holds unchanged and whose clean build gave the same netlist and DEF (run release-2.1). Release 2.0's
figures are those of its own records (run signoff-06 and run hold-01). Figures that rest on the
typical-only SRAM views (power, IR drop, timing through the macros) are estimates.

Release 2.1's own targets:

| Target | Limit | Release 2.1 | Release 2.0 | Source (release 2.1) |
|---|---|---|---|---|
| Cells inserted by hold repair, every stage (`scripts/unit_breakdown.py`) | at most 11,865 (half of release 2.0's) | 5,733 (449 um2, 1.37 mW) | 23,730 (1,917 um2, 5.72 mW) | `make hold-cell-check`, `make hold-record` |
| Placed cells | at most 97,844 | 91,691 | 109,709 | sign-off placement and goals |
| Cell power (power less macro power), whole workload run | at most 59.5 mW | 57.5 mW (7.0 % less) | 61.8 mW | sign-off power and goals |
| The same over the workload's busiest window | at most 70.1 mW | 67.3 mW (7.6 % less) | 72.9 mW | `signoff/rxc_busy.toml` in the release build |
| Hold at FF on the sign-off extraction, both modes | no negative slack | +4.2 ps (+9.8 ps at TT, +14.9 ps at SS) | +14.6 ps | sign-off slack |
| Hold at every input port at FF | at least 10 ps | +15.6 ps or more on the sign-off extraction (`phy_rx_data[55]`); +18.2 ps or more in `make routed-timing` | +17.2 ps; +17.3 ps | sign-off slack; `make routed-timing` |
| Setup at SS, both modes, and every other target of the specification | met | met (setup +19.2 ps at SS) | met (+31.9 ps) | this table |
| Outline, pins, reserved tracks usable | release 2.0's | the same outline, the abstract and pin file byte for byte release 2.0's; 1,176 of 1,176 on M6, 741 of 741 on M7 | 57,093.5 um2; 1,176, 741 | `make handoff` |

The specification's targets:

| Target | Limit | Release 2.1 | Release 2.0 | Source (release 2.1) |
|---|---|---|---|---|
| Core clock, setup | 1.0 ns, no negative slack | WNS +19.2 ps at SS (func); +156.4 ps at TT, +197.5 ps at FF; shift +4.75 ns at SS | +31.9 ps at SS; +161.6, +202.1 ps | sign-off slack, both modes, SS, TT and FF |
| Hold | no negative slack | +4.2 ps at FF, +9.8 ps at TT, +14.9 ps at SS | +14.6, +26.1, +41.1 ps | sign-off slack |
| Line rate, east data port | 100 % | 100 % | 100 % | bench run workload |
| Ack/Nak latency | at most 7 edges | 5 edges | 5 edges | bench run workload |
| Descriptor drain, 22-byte TLPs | one per cycle while queued | 100 % | 100 % | bench run small |
| Static IR drop per rail | 3 % | 1.36 % (9.55 mV) over the whole workload run; 1.37 % (9.58 mV) over its busiest window | 1.37 %; 1.37 % | sign-off ir; `signoff/rxc_busy.toml` |
| Standard-cell area of the scan netlist at RTL freeze | at most 13,710 um2 | 13,137 um2 (the netlist of release 2.0) | 13,137 um2 | `make area-vt-check` |
| Die area | the outline that 45 % gives at freeze | 57,093.5 um2 (189.648 x 301.050 um) | 57,093.5 um2 | sign-off goals |
| Utilization at freeze | 45 % | 44.95 %; 47.34 % as routed | 44.95 %; 50.47 % | `make floorplan-check`, `make area-vt-check` |
| Cells | about 48,000 planned; locked ceiling 96,000 | 77,638 (17,968 registers), the netlist of release 2.0 | 77,638 | sign-off size |
| Manufacturability rules | 0, 0, 0 | 0 um trunk wire off M6/M7, 0 padding faults, 0 shapes on reserved tracks | 0, 0, 0 | `make rule-check` |
| SLVT share | at most 35 % of cells | 4.42 % of the routed block's cells | 3.71 % | `make area-vt-check` |
| Port registers, macro clock pins | within 30 ps of the flops' mean | ports within 12.0 ps (SS) and 9.0 ps (FF), macros within 6.9 and 3.9 ps | 10.4, 8.8; 6.1, 4.0 ps | `make clock-report CLOCK_EXTRACT=1`; sign-off clocks |
| Router markers, opens and shorts | 0 | 0 | 0 | sign-off routing |
| DRC and LVS | no class beyond a stock block's; every pin traced | drc passes (0 markers outside the stock rules) on the command's 118 of 589 windows, and on two more draws (`--seed 2` and `--seed 3`), 260 of the 589 windows in all; lvs passes | pass | sign-off drc and lvs |
| Coverage | 90 % lines and branches | 100 % lines, 99.3 % branches | 100 %, 99.3 % | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | sign-off mutants |
| Timing models | within 5 ps of the routed block on the compared arcs | within 0.34 ps at both corners | within 0.37 ps | `make view-check` |
| Landing checks | about 20 minutes | 7.7 minutes in a clean clone of commit 00d7dff, 16 steps passing | 7.2 minutes | `.ci/run` with an empty HOME |

Where the hold cells went: release 2.0 repaired every endpoint to a 20 ps margin after the tree and on
the global routes, which paid a cell for most of the 17,931 scan paths and 8,815 flop-to-flop paths
that meet hold at FF by under 20 ps, although only a few hundred miss it. Its hold record (run
hold-01) showed that the wire estimates track extraction on register paths and read optimistic only on
the input ports and at the macro inputs. Release 2.1 keeps a margin before routing only there,
repairs every endpoint on extracted wires after detailed routing to the gap between the flow's
extraction and sign-off's, adds no cells at endpoints that already meet their budget, and uses the
kit's hold buffers (HB1xp67 to HB4xp67), which give more delay per um2 and leak less than BUFx2, for
the hold repair alone (specification, Clock tree and hold repair; runs hold-01 and layout-14).

## Releases

Release 2.1 is commit 00d7dff. From a clean clone of it with an empty HOME, `make signoff` ran end
to end in 78 minutes with all 19 steps passing: it rebuilt the netlist and DEF of runs layout-14 and
signoff-07 with the same checksums and gave `SIGNOFF PASS rxc: 29 passed` with the lock compared and
the record within 2 % of runs/signoff.csv, and the busiest window's goals passed. `signoff run
signoff/rxc.toml --release` then passed in the same clone in 39 minutes: `SIGNOFF PASS rxc: 29
passed`, with the release bars and nothing open. Both are recorded in
[runs/release-2.1.rst](runs/release-2.1.rst). The commits after 00d7dff change only documents and
run records, and add the script that lists the drc windows for the records. It replaces release 2.0 as the product, and a copy of it
takes the place of a release 2.0 copy in the chip's floorplan unchanged (integration notes, Changes in
release 2.1). It was reviewed before release (design review, rows 37 to 47), and the review's three
serious findings were fixed in its layout.

Release 2.0 stays buildable from its own commit: `git checkout ec7b242 && make signoff` builds its
layout and sign-off, as recorded in [runs/release-2.0.rst](runs/release-2.0.rst). Release 1.1 is
commit 767ec60 ([runs/release-1.1.rst](runs/release-1.1.rst)) and release 1.0 commit 0c40933
([runs/release-1.0.rst](runs/release-1.0.rst)); each builds from its own commit the same way.

## What is closed and open

Closed: the specification and interface, the integration notes
([doc/integration.rst](doc/integration.rst)), the two replay models (`make model`), the full RTL at 4
header slots with all 14 macros, the self-checking bench (the nine locked runs and the runs ecrc and
guards, unchanged since release 2.0, passing under the sign-off command and in the four-state
simulator), the reset synchronizer's unit bench, coverage and mutants, constraints for the func and
shift modes, the floorplan, the power grid with minimum-width M6 and M7 straps, scan (17 chains),
clock tree, the hold repair by path class with its record and checks, routing, GDS, the hand-off
views (`make handoff`) with an abstract that keeps every reserved track open and timing models
checked against the block, the rule check, and the equivalence of the placed and routed netlists
with the RTL, whole and unit by unit. Every target of release 2.1 is met, and
[signoff/](signoff/) lists nothing as pending.

Open:

- mutants 16 and 102 survive; no stimulus at the ports tells either apart, which the design review
  shows (section The surviving mutants);
- the bench does not order the header queue's read-out and full-drop events against parser and DLPE
  events of the same cycle (design review, row 18), and no run changes ECRC Check Enable while a
  checked TLP with a bad digest is open;
- the clock gate of the parser's older window beat saves only clock power, so no bench can catch a
  gate that is always enabled (design review, section Release 2.0);
- the macros' views carry no transition limit, so no check judges the slew at their inputs; one
  macro input read 324.5 ps at SS in a trial layout, past the end of the kit's tables (design
  review, row 45);
- setup at SS has +19.2 ps in release 2.1 against +31.9 ps in release 2.0; the setup repair, which
  now runs without the hold buffers, sized the ECRC's result logic differently (run layout-14);
- the static IR figures are the block's own share with the supply at every M9 strap; the chip's grid
  above adds to them. The project's default-activity probe reads 8.72 % (VDD) and 8.61 % (VSS) on
  release 2.1 against 8.26 % and 8.59 % on release 2.0 (`make ir-review`);
- the sign-off command's drc reads 118 of the die's 589 windows in each run; three draws on release
  2.1's layout read 260 of them, and 329 windows were read by none (run signoff-07, DRC draws);
- no placement of several copies and no chip-level route over the block has been built, and no chip
  wire has been routed on the reserved tracks; their count rests on the technology LEF's rules, and
  the track check judges obstruction rectangles one at a time and reads none of the LEF58 rules
  ([runs/eco-01-straps.rst](runs/eco-01-straps.rst), Not checked).

## Building

| Command | What it does |
|---|---|
| `make ci` | the landing checks that CI runs (this is the test command) |
| `make signoff` | everything from a clean checkout: synthesis, the layout to GDS, the hand-off views, the sign-off of the routed block and over the workload's busiest window, and the project's own checks |
| `make synth`, `make place`, `make layout` | synthesis, layout through placement, layout to GDS (with the hold repairs after the tree, on the global routes and after detailed routing) |
| `make handoff` | hand-off views of the routed layout in build/handoff: GDS, netlist, LEF abstract with the reserved tracks open and its track count (the tool's own abstract must fail it), SPEF, Liberty at the slow and fast corners, pin order, constraints and the rule check report |
| `make view-check` | the hand-off timing models against the timer on the routed block, with a bad model that must fail |
| `make routed-timing` | setup and hold of both modes at SS and FF on extracted wires, and hold at every input port against its 10 ps floor, with a floor that must fail |
| `make hold-record` | hold slack at FF of every endpoint by path class at each saved stage, estimates against extraction, and every hold cell by the stage that inserted it, with area and power (from the sign-off command's power table when present) |
| `make hold-cell-check CHECKS_DEF=...`, `make stage-constraints-check` | hold cells against release 2.1's target and no hold buffer outside hold repair or on an output port; the constraints of every stage carry the sign-off budgets alone; each with its bad cases |
| `make equiv EQUIV_NETLIST=...`, `make equiv-units EQUIV_NETLIST=...` | equivalence of a flat netlist with the RTL, whole and unit by unit |
| `make bench` | every run of the top-level bench in the simulator |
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
