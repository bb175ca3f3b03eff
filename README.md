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

The released layout (run signoff-03; release 1.1 changes only supply metal, which is not drawn):
macros outlined and named, standard cells shaded by unit, long signal wires dimmed, supplies left
out (`make readme-picture`). The PHY is on the west (left) edge and the switch core on the east.

## Targets and results

Figures are those of release 1.1 (section Release 1.1): the routed block of release 1.0 (the flow of
commit a186d2f with the RTL of commit 7135148, unchanged since) with its M6 and M7 supply straps
redrawn at minimum width by a metal-only ECO ([runs/eco-01-straps.rst](runs/eco-01-straps.rst)).
Cells, wires and pins are release 1.0's, so the figures of its whole sign-off run with `--record`,
run signoff-03 ([runs/signoff-03-final.rst](runs/signoff-03-final.rst)), hold unless a row names
another source; the ECO's own sign-off runs are named where they differ. Figures that rest on the
typical-only SRAM views (power, IR drop, timing through the macros) are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup | 1.0 ns, no negative slack | WNS +28.9 ps at SS (func); +157 ps at TT, +197 ps at FF; shift mode +4.75 ns at SS; the same on the ECO's layout (+28.9, +157.2, +196.7 ps) | sign-off slack, both modes, SS, TT and FF; ECO: run release-1.1 |
| Hold | no negative slack | +15.5 ps at FF, +25.8 ps at TT, +37.8 ps at SS (an internal header log path); ECO: +15.5, +25.7, +38.2 ps | sign-off slack; ECO: run release-1.1 |
| Hold at every input port, FF | at least 10 ps, for timing at the top from the Liberty model | +16.4 ps or more (west inputs +27.0 ps or more; 2.9 ps before the hold ECO); on the ECO's layout and release 1.0's alike +17.7 ps or more (`scan_in[10]`; west +27.1 ps) | timer with extraction, run layout-09; `make eco` (eco/timing.tcl), run eco-01 |
| Line rate, east data port | 100 % | 100 % | bench run workload (`FIGURE line_rate_pct`) |
| Ack/Nak latency | at most 7 edges | 5 edges | bench run workload |
| Descriptor drain, 22-byte TLPs | one per cycle while queued | 100 % | bench run small |
| Static IR drop per rail | 3 % | 1.04 % VDD (7.29 mV), 1.00 % VSS (6.98 mV) at 179.6 mW, whole workload run (run signoff-05); 1.05 % VDD (7.33 mV), 1.00 % VSS (7.01 mV) at 192.7 mW over the workload's full-rate window (run ir-02); release 1.0: 1.02 % and 1.03 %, 1.02 % and 1.04 % | sign-off ir, each rail fed over the block's M9 straps (estimate: typical-only SRAM views, 3 mW per macro); window: run ir-01 |
| Die area | at most 61,887 um2 (outline frozen at RTL freeze) | 61,886.5 um2 (197.424 x 313.470 um) | sign-off goals |
| Utilization at freeze | 45 % (standard-cell area of the scan netlist plus the macro area, over the core) | 44.92 % (15,233 um2 of cells and 11,584 um2 of macros over 59,698 um2); 50.24 % as routed | `make floorplan-check`, `make area-vt-check` |
| Cells | an estimate of about 48,000 until trial synthesis; corrected plan 91,249 at the first synthesis; locked ceiling 96,000 | 88,237 (the command's count of the synthesized netlist; synthesis counts 88,251 with 22,470 registers) | sign-off size; runs/synth-01-first-count.rst |
| Manufacturability rules | 0, 0, 0 | 0 um trunk wire off M6/M7, 0 padding faults, 0 shapes on reserved tracks | `make rule-check` |
| Reserved tracks usable by a chip wire | every fourth M6 and M7 track | 1,225 of 1,225 on M6, 772 of 772 on M7, with a minimum-width wire keeping the kit's spacing table (wide-metal rule included) to every obstruction of the abstract; release 1.0: 983 and 620 | `make handoff` (reserved track check), run eco-01 |
| ECO held to release 1.0 | only M6, M7 and their vias change; no cell added, removed, resized or moved | frozen check 18 of 18 (ports, netlist, clock tree, base layers, pins, pin order, outline, 11 layers); cells 0, 0, 0, 0; nets rerouted 2 (VDD, VSS) | sign-off frozen and goals, `signoff/rxc_eco.toml` |
| SLVT share | at most 35 % of cells | 4.62 % of the routed block's cells | `make area-vt-check` |
| Port registers, macro clock pins | within 30 ps of the flops' mean | ports within 16.7 ps (SS) and 14.7 ps (FF), macros within 9.2 and 7.2 ps, on the ECO's extracted wires | `make clock-report CLOCK_EXTRACT=1`, run release-1.1; sign-off clocks passes |
| Router markers, opens and shorts | 0 | 0 | sign-off routing |
| DRC and LVS | no class beyond a stock block's; every pin traced | drc passes (0 markers outside the stock rules, on the command's 128 of 640 windows) on release 1.0 and on the ECO; lvs passes on both | sign-off drc and lvs; ECO: runs signoff-05 and release-1.1 |
| Coverage | 90 % lines and branches | 99.8 % lines, 99.1 % branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | sign-off mutants |
| Timing models | within 5 ps of the routed block on the compared arcs | within 0.3 ps at both corners | `make view-check`, run views-01 |
| Landing checks | about 20 minutes | 7.4 minutes in a clean clone of commit 767ec60, 14 steps passing | `.ci/run` with an empty HOME |

Where the cells go: the parser holds each 512-bit beat for about 13 stages in flops, eight until its
flit's verdict and five more until the credit decisions of its TLPs, about 7,000 registers. That is
the block's largest area item, and it is not changed before release (specification, Cells and area).

## Release 1.1

Release 1.1 is release 1.0's routed block after a metal-only ECO (`make eco`, scripts in
[eco/](eco/)). Each 0.16 um M6 or M7 supply strap became three 0.032 um straps on the same three
free tracks, with new V5, V6 and V7 cuts at the kit's cut spacing, so that every reserved track can
carry a minimum-width chip wire (specification, Power grid). No cell, signal wire, pin or clock
changed. The ECO has its own sign-off configuration, `signoff/rxc_eco.toml`, which includes the
block's settings, holds the layout to release 1.0's with `[frozen]` and allows no cell to be added,
removed, resized or moved. It is judged by the block's name, so its figures are held to release
1.0's record. `make signoff` builds release 1.0's layout from its unchanged scripts and the ECO on
it, signs off both, and runs the project's checks on the ECO's layout; `make handoff` writes the
views from the ECO's layout. The ECO's record, with its failed first layout and the fix, is
[runs/eco-01-straps.rst](runs/eco-01-straps.rst).

Version 1.1 is commit 767ec60. From a clean clone of it with an empty HOME, `make signoff` ran end
to end in 124 minutes with all 17 steps passing: it rebuilt release 1.0's netlist and DEF with their
checksums, and gave `SIGNOFF PASS rxc: 29 passed` on release 1.0 and `SIGNOFF PASS rxc: 30 passed`
on the ECO, both with the record within 2 % of runs/signoff.csv. `signoff run
signoff/rxc_eco.toml --release` then passed in the same clone in 43 minutes: `SIGNOFF PASS rxc: 30
passed`, frozen included, with the release bars and nothing open. Both are recorded in
[runs/release-1.1.rst](runs/release-1.1.rst). The commits after 767ec60 change only documents and run
records. Open at the release: the items under Open below.

## Release 1.0

Version 1.0 is commit 0c40933, and the figures of its layout are those above, apart from the power
grid's: it rebuilds the synthesized netlist and DEF of run signoff-03 with the same checksums. From a
clean clone of that commit with an empty HOME, `make signoff` ran end to end in 99 minutes with all
14 steps passing, and its sign-off step gave `SIGNOFF PASS rxc: 29 passed` with the lock compared
and the record within 2 % of runs/signoff.csv. `signoff run signoff/rxc.toml --release` then passed
in the same clone in 43 minutes: `SIGNOFF PASS rxc: 29 passed`, with the release bars and nothing
open in the configuration. Both runs are recorded in [runs/release-1.0.rst](runs/release-1.0.rst).
Open at that release, besides the items under Open below: the reserved tracks beside its 0.16 um
straps, which release 1.1 freed. Release 1.0 still builds from this tree (`make layout`) and is
signed off by `make signoff`.

## What is closed and open

Closed: the specification and interface, the integration notes
([doc/integration.rst](doc/integration.rst)), the two replay models (`make model`), the full RTL at 4
header slots with all 14 macros, the self-checking bench (nine runs, passing under the sign-off
command and in the four-state simulator) with the directed cases of both plan reviews, among them
the DLPE meeting one to four parser events with the staging queue holding 0 to 4 entries (design
review, row 18), the reset synchronizer's unit bench, coverage and mutants, constraints for the func
and shift modes, the floorplan, power grid, scan (17 chains), clock tree, routing, the hold ECO on
the routed block, the metal-only ECO of release 1.1 that leaves every reserved track usable by a chip
wire, GDS, the hand-off views (`make handoff`) with an abstract that keeps the reserved tracks open
and timing models checked against the block, the rule check, and the equivalence of the
placed and routed netlists with the RTL, whole and unit by unit. The locked cell limit is a ceiling
at twice the requirements' estimate and no longer a pending row, so [signoff/](signoff/) lists
nothing as pending.

Open:

- mutant 16, which clocks one header log staging slot on the falling edge, survives; no stimulus at
  the ports tells it apart, which the design review shows (section The surviving mutant);
- the bench does not order the header queue's read-out and full-drop events against parser and DLPE
  events of the same cycle (design review, row 18);
- the static IR figures are the block's own share with the supply at every M9 strap; the chip's grid
  above adds to them; the project's default-activity probe reads 3.70 % (VDD) and 3.69 % (VSS) on
  the ECO's layout and 3.75 % and 3.92 % on release 1.0's (specification, Power grid);
- no placement of several copies and no chip-level route over the block has been built, and no chip
  wire has been routed on the reserved tracks that the ECO freed; their count rests on the
  technology LEF's rules, and the track check judges obstruction rectangles one at a time and reads
  none of the LEF58 rules ([runs/eco-01-straps.rst](runs/eco-01-straps.rst), Not checked).

## Building

| Command | What it does |
|---|---|
| `make ci` | the landing checks that CI runs (this is the test command) |
| `make signoff` | everything from a clean checkout: release 1.0's layout to GDS, the strap ECO, the hand-off views, the sign-off of both layouts, the IR run over the workload's busiest window and the project's own checks |
| `make synth`, `make place`, `make layout` | synthesis, layout through placement, layout to GDS (with the hold ECO after detailed routing): release 1.0's layout |
| `make eco` | the strap ECO of release 1.1 on release 1.0's routed database, its final report, GDS and timing of both modes at SS and FF, in build/eco |
| `make strap-picture` | runs/pictures/eco_straps.png, one supply crossing before and after the ECO |
| `make handoff` | hand-off views of the ECO's layout in build/handoff: GDS, netlist, LEF abstract with the reserved tracks open and its track count (release 1.0's abstract must fail it), SPEF, Liberty at the slow and fast corners, pin order, constraints and the rule check report |
| `make view-check` | the hand-off timing models against the timer on the routed block, with a bad model that must fail |
| `make equiv EQUIV_NETLIST=...`, `make equiv-units EQUIV_NETLIST=...` | equivalence of a flat netlist with the RTL, whole and unit by unit |
| `make bench` | every run of the top-level bench in the simulator |
| `make reset-sync-check`, `make header-log-inputs-check` | the reset synchronizer's unit bench, and the trace showing that no input port reaches the header log's inputs without a register, each with its bad case |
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
