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

The layout of release 2.0 (run layout-13): macros outlined and named, standard cells shaded by unit,
long signal wires dimmed, supplies left out (`make readme-picture`). The PHY is on the west (left)
edge and the switch core on the east.

## Targets and results

Release 2.0 is the block's first derivative: the same function and ports at 1.0 GHz, with the beat
that the parser kept for the ECRC gone and a smaller outline. The figures of release 2.0 come from
the sign-off run with `--record` on the layout of run layout-13, run signoff-06
([runs/signoff-06-release-2.0.rst](runs/signoff-06-release-2.0.rst)), unless a row names another
source. Release 1.1's are those of its own records. Figures that rest on the typical-only SRAM views
(power, IR drop, timing through the macros) are estimates.

| Target | Limit | Release 2.0 | Release 1.1 | Source (release 2.0) |
|---|---|---|---|---|
| Core clock, setup | 1.0 ns, no negative slack | WNS +31.9 ps at SS (func); +161.6 ps at TT, +202.1 ps at FF; shift +4.71 ns at SS | +28.9 ps at SS; +157.2, +196.7 ps | sign-off slack, both modes, SS, TT and FF |
| Hold | no negative slack | +14.6 ps at FF, +26.1 ps at TT, +41.1 ps at SS | +15.5, +25.7, +38.2 ps | sign-off slack |
| Hold at every input port, FF | at least 10 ps | +17.3 ps or more (`scan_in[2]`; west +19.7 ps) | +17.7 ps or more | `make routed-timing`, run layout-13 |
| Line rate, east data port | 100 % | 100 % | 100 % | bench run workload |
| Ack/Nak latency | at most 7 edges | 5 edges | 5 edges | bench run workload |
| Descriptor drain, 22-byte TLPs | one per cycle while queued | 100 % | 100 % | bench run small |
| Static IR drop per rail | 3 % | 1.37 % (9.56 mV) over the whole workload run; 1.37 % (9.59 mV) over its busiest window | 1.04 %; 1.05 % | sign-off ir; window: `signoff/rxc_busy.toml` in the release build (runs/release-2.0.rst) |
| Standard-cell area of the scan netlist at RTL freeze | at most 13,710 um2 (10 % under release 1.1) | 13,137 um2 (13.8 % less) | 15,233 um2 | `make area-vt-check`, RTL freeze (commit 7ec3b74) |
| Die area | the outline that 45 % gives at freeze, less than release 1.1's | 57,093.5 um2 (189.648 x 301.050 um) | 61,886.5 um2 | sign-off goals |
| Utilization at freeze | 45 % | 44.95 %; 50.47 % as routed | 44.92 %; 50.64 % | `make floorplan-check`, sign-off placement |
| Cell power (power less macro power), whole workload run | at most 68.2 mW (10 % under release 1.1) | 61.8 mW (18.4 % less) | 75.7 mW | sign-off power and goals |
| Cell power over the workload's busiest window | at most 79.8 mW | 72.9 mW (17.6 % less) | 88.5 mW | `signoff/rxc_busy.toml` in the release build |
| Placed cells | fewer than release 1.1 | 109,709 | 124,740 | sign-off placement and goals |
| Cells | an estimate of about 48,000 until trial synthesis; locked ceiling 96,000 | 77,638 (17,968 registers) | 88,237 (22,470) | sign-off size |
| Manufacturability rules | 0, 0, 0 | 0 um trunk wire off M6/M7, 0 padding faults, 0 shapes on reserved tracks | 0, 0, 0 | `make rule-check` |
| Reserved tracks usable by a chip wire | every fourth M6 and M7 track | 1,176 of 1,176 on M6, 741 of 741 on M7 | 1,225 of 1,225, 772 of 772 | `make handoff` (reserved track check) |
| SLVT share | at most 35 % of cells | 3.71 % of the routed block's cells | 4.62 % | `make area-vt-check` |
| Port registers, macro clock pins | within 30 ps of the flops' mean | ports within 10.4 ps (SS) and 8.8 ps (FF), macros within 6.1 and 4.0 ps | 16.7, 14.7; 9.2, 7.2 ps | `make clock-report CLOCK_EXTRACT=1`; sign-off clocks |
| Router markers, opens and shorts | 0 | 0 | 0 | sign-off routing |
| DRC and LVS | no class beyond a stock block's; every pin traced | drc passes (0 markers outside the stock rules, on the command's 118 of 589 windows); lvs passes | pass | sign-off drc and lvs |
| Coverage | 90 % lines and branches | 100 % lines, 99.3 % branches | 99.8 %, 99.1 % | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | 29 of 30, 20 of 20 | sign-off mutants |
| Timing models | within 5 ps of the routed block on the compared arcs | within 0.37 ps at both corners | within 0.3 ps | `make view-check`, run layout-13 |
| Landing checks | about 20 minutes | 7.2 minutes in a clean clone of commit 063f10f, 14 steps passing | 7.4 minutes | `.ci/run` with an empty HOME |

Where the area and power went: the parser kept each accepted 512-bit beat for four more cycles, and
the ECRC copied it along its own eight-stage chain, only to feed the ECRC. Release 2.0 forms each
beat's ECRC terms on the start finder's registers, three DWs a stage, takes the last four DWs from
the parser's window registers, and sends the ECRC only the marks of the checked digests. That took
4,517 registers out of the parser and the ECRC. The stages at the verdict gate hold a waiting beat
by clock gates instead of multiplexers. The specification gives the plan (sections ECRC terms,
Latency, Beat storage, Cells and area), and release 1.1's area and power by unit are in
[runs/area-power-01-release-1.1.rst](runs/area-power-01-release-1.1.rst).

## Release 2.0

Release 2.0 is the RTL frozen at commit 7ec3b74 (commit 063f10f moved two declarations, with the
same netlist), laid out on the outline that its scan netlist
gives at 45 % (commit a65cc8c), with a floorplan derived again for that outline (buffer columns at
45 % of the width, run layout-11), a power grid that draws release 1.1's 0.032 um M6 and M7 straps
from the start and M5 straps every 2.7 um (runs layout-10 and layout-12), and the same clock tree,
routing and hold repair as release 1.1. It was reviewed before its layout (design review, rows 30
to 36); the review found that a full header queue could take an ECRC result for a dropped
descriptor, a fault that release 1.1 has too, and release 2.0 fixes it. Two bench runs were added
beside the nine locked ones (ecrc and guards).

Version 2.0 is commit ec7b242. From a clean clone of it with an empty HOME, `make signoff` ran end
to end in 77 minutes with all 16 steps passing: it rebuilt the netlist and DEF of runs layout-13 and
signoff-06 with the same checksums and gave `SIGNOFF PASS rxc: 29 passed` with the lock compared and
the record within 2 % of runs/signoff.csv, and the busiest window's goals passed. `signoff run
signoff/rxc.toml --release` then passed in the same clone in 40 minutes: `SIGNOFF PASS rxc: 29
passed`, with the release bars and nothing open. Both are recorded in
[runs/release-2.0.rst](runs/release-2.0.rst). The commits after ec7b242 change only documents and
run records. Release 2.0 replaces release 1.1 as the product; it is smaller (die 7.7 % and
standard-cell area 13.8 % less) and draws 18.4 % less cell power.

Release 1.1 stays buildable from its own commit: `git checkout 767ec60 && make signoff` builds
release 1.0's layout, the strap ECO of release 1.1 on it and both sign-offs, as recorded in
[runs/release-1.1.rst](runs/release-1.1.rst). The ECO and its configuration have left this tree,
and its strap plan lives on in the power grid script.

## Releases 1.1 and 1.0

Release 1.1 (commit 767ec60) is release 1.0's routed block after a metal-only ECO that redrew the M6
and M7 supply straps at minimum width, so that every reserved track can carry a chip wire
([runs/eco-01-straps.rst](runs/eco-01-straps.rst)). Release 1.0 (commit 0c40933) is the first
signed-off block ([runs/release-1.0.rst](runs/release-1.0.rst)).

## What is closed and open

Closed: the specification and interface, the integration notes
([doc/integration.rst](doc/integration.rst)), the two replay models (`make model`), the full RTL at 4
header slots with all 14 macros, the self-checking bench (the nine locked runs and the runs ecrc and
guards, passing under the sign-off command and in the four-state simulator) with the directed cases
of the plan reviews and of release 2.0's review (design review, rows 30 to 36), the reset
synchronizer's unit bench, coverage and mutants, constraints for the func and shift modes, the
floorplan of release 2.0, the power grid with minimum-width M6 and M7 straps, scan (17 chains),
clock tree, routing, the hold repair on the routed block, GDS, the hand-off views (`make handoff`)
with an abstract that keeps every reserved track open and timing models checked against the block,
the rule check, and the equivalence of the placed and routed netlists with the RTL, whole and unit
by unit. Every target of release 2.0 is met, and [signoff/](signoff/) lists nothing as pending.

Open:

- mutants 16 and 102 survive; no stimulus at the ports tells either apart, which the design review
  shows (section The surviving mutants);
- the bench does not order the header queue's read-out and full-drop events against parser and DLPE
  events of the same cycle (design review, row 18), and no run changes ECRC Check Enable while a
  checked TLP with a bad digest is open;
- the clock gate of the parser's older window beat saves only clock power, so no bench can catch a
  gate that is always enabled (design review, section Release 2.0);
- the static IR figures are the block's own share with the supply at every M9 strap; the chip's grid
  above adds to them. The project's default-activity probe reads 8.26 % (VDD) and 8.59 % (VSS) on release 2.0
  against 3.70 % and 3.69 % on release 1.1, because the M5 straps are twice as far apart; the
  sign-off figure at the workload is 1.37 % (run layout-12);
- no placement of several copies and no chip-level route over the block has been built, and no chip
  wire has been routed on the reserved tracks; their count rests on the technology LEF's rules, and
  the track check judges obstruction rectangles one at a time and reads none of the LEF58 rules
  ([runs/eco-01-straps.rst](runs/eco-01-straps.rst), Not checked).

## Building

| Command | What it does |
|---|---|
| `make ci` | the landing checks that CI runs (this is the test command) |
| `make signoff` | everything from a clean checkout: synthesis, the layout to GDS, the hand-off views, the sign-off of the routed block and over the workload's busiest window, and the project's own checks |
| `make synth`, `make place`, `make layout` | synthesis, layout through placement, layout to GDS (with the hold repair after detailed routing) |
| `make handoff` | hand-off views of the routed layout in build/handoff: GDS, netlist, LEF abstract with the reserved tracks open and its track count (the tool's own abstract must fail it), SPEF, Liberty at the slow and fast corners, pin order, constraints and the rule check report |
| `make view-check` | the hand-off timing models against the timer on the routed block, with a bad model that must fail |
| `make routed-timing` | setup and hold of both modes at SS and FF on extracted wires, and hold at every input port against its 10 ps floor, with a floor that must fail |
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
