# rxc: flit-mode PCIe 6 receive checker

rxc checks everything that arrives on one x8 port of a 144-lane PCIe 6 switch while the link runs in
flit mode. A 512-bit beat arrives from the PHY every cycle of the 1.0 GHz core clock. The block checks
the 64-bit flit CRC, the flit sequence numbers and the partner's Ack/Nak, parses up to four TLP headers
per cycle, checks format, length, type, poison and ECRC, keeps the receive credits of two VCs, holds
each flit in a 32-slot buffer until its verdict, and forwards good flits and one descriptor per TLP to
the switch core. Errors are recorded in AER registers that the 400 MHz management ring reads and
writes. It is one flat ASAP7 block with 14 SRAM macros, timed at SS 0.63 V 100 C and FF.

![routed block](runs/pictures/routed.png)

The routed block of commit 7135148 (run layout-08), power and ground left out.

West (PHY) is on the left, east (switch core) on the right. The two register-file columns of the data
buffer stand in the middle, the header queue column near the east edge and the header log at the north
edge; the west third holds capture, CRC, parser and ECRC.

The specification is [doc/specification.rst](doc/specification.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst), and the plan's review is [doc/design_review.rst](doc/design_review.rst).

## Status

**Signed off: SIGNOFF PASS.** The whole sign-off run with `--record` on the routed block of commit
7135148 passed all 28 checks that apply (run signoff-02, runs/signoff-02-review-fixes.rst); antenna,
frozen, rebuilt, levels and faults had nothing to judge. The project's own checks pass on that layout:
rule check, clock report, floorplan and scan targets, Vt share, scan shift, reset X-check and the
reset synchronizer's unit bench. One row stays in [signoff/pending](signoff/pending), the project's
`limit_cells`, because the locked cell limit misstates the requirements (below). Figures that rest on
the typical-only SRAM views (power, IR drop, timing through the macros) are estimates.

RTL freeze was declared at commit 1437445, which fixed the outline (core 193.104 x 309.150 um, die
197.424 x 313.470 um, 61,886 um2). Three RTL changes followed, each for a reason from a review or a
proof, and the outline stayed as frozen: the reset synchronizers assert on a clock edge (design
review, row 28), the east ready and release inputs go straight into flops (row 26), and the header
log's room table is defined at every index, which let its equivalence proof finish.

Figures below come from commit 7135148 (RTL and flow), through the stages that `make signoff` runs,
and from that layout's sign-off run (runs/signoff-02-review-fixes.rst), unless the row names another
source.

## Targets and results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup | 1.0 ns, no negative slack | WNS +28.9 ps at SS (func); +170 ps at TT, +206 ps at FF; shift mode +9.78 ns | sign-off slack, both modes, SS, TT and FF |
| Hold | no negative slack | +2.9 ps at FF, +6.6 ps at TT, +12.9 ps at SS, on the west input `phy_rx_data[467]` | sign-off slack |
| Line rate, east data port | 100 % | 100 % | bench run workload (`FIGURE line_rate_pct`) |
| Ack/Nak latency | at most 7 edges | 5 edges | bench run workload |
| Descriptor drain, 22-byte TLPs | one per cycle while queued | 100 % | bench run small |
| Static IR drop per rail | 3 % | 1.02 % VDD (7.14 mV), 1.03 % VSS (7.22 mV) at 180 mW | sign-off ir, workload activity, each rail fed over the block's M9 straps (estimate: typical-only SRAM views, 3 mW per macro) |
| Manufacturability rules | 0, 0, 0 | 0 um trunk wire off M6/M7, 0 padding faults, 0 shapes on reserved tracks | `make rule-check` |
| Utilization at freeze | 45 % | 44.92 % (scan netlist cells over the core, macros aside) | `make floorplan-check` on the placed block |
| SLVT share | at most 35 % of cells | 4.63 % of the routed block's cells | `make area-vt-check` on the routed block |
| Port registers, macro clock pins | within 30 ps of the flops' mean | ports within 14.2 ps (SS) and 13.9 ps (FF), macros within 12.8 and 11.3 ps | `make clock-report`; sign-off clocks passes |
| Planned size | about 48,000 cells | 88,251 cells synthesized, 22,470 registers | synthesis of commit 7135148; see runs/synth-01-first-count.rst |
| Router markers, opens and shorts | 0 | 0 | sign-off routing |
| DRC and LVS | no class beyond a stock block's; every pin traced | drc passes (0 markers outside the stock rules, on the command's 128 of 640 windows); lvs passes | sign-off drc and lvs |
| Coverage | 90 % lines and branches | 99.8 % lines, 99.1 % branches | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | sign-off mutants |
| Landing checks | about 20 minutes | 10.9 minutes in a clean clone, 13 steps passing | `.ci/run` with an empty HOME |

## What is closed and open

Closed: the specification and interface, the two replay models (`make model`), the full RTL at 4 header
slots with all 14 macros, the self-checking bench (nine runs, passing under the sign-off command and in
the four-state simulator) with the directed cases of both plan reviews but one, the reset
synchronizer's unit bench, coverage and mutants, constraints for the func and shift modes, the
floorplan, power grid, scan (17 chains), clock tree, routing and GDS, the hand-off views
(`make handoff`), the rule check, and the equivalence of the placed and routed netlists with the RTL,
whole and unit by unit. Every east and south input now goes straight into a flop (run layout-08).
`make signoff` ran as one command in a clean clone of commit ae1c79d, with an empty HOME, in 122
minutes: synthesis, layout to GDS and the hand-off views gave a DEF and a synthesized netlist identical
to those of run signoff-02, the sign-off command gave SIGNOFF PASS (its record check within 2 % of
runs/signoff.csv; lock is not applicable there, since a clone has no lock to compare), and all 11
steps passed.

Open:

- the locked limit `cells = 96000` misstates the requirements' plan of about 48,000 cells; the block
  synthesizes to 88,251 (runs/synth-01-first-count.rst gives the reason, mostly the parser's held
  beats), listed as `limit_cells` in [signoff/pending](signoff/pending);
- the bench does not build the case of review row 18 (a flit check DLPE in the same cycle as parser
  events while the header log's staging queue is partly full), because the reference model does not
  order the events of one cycle between the two sources;
- hold at the west input `phy_rx_data[467]` is met by only 2.9 ps at FF with the specification's
  minimum input delay of 0;
- the static IR figure is the block's own share with the supply at every M9 strap; the chip's grid
  above adds to it, and the project's own review with the timer's default activity reads 3.83 % and
  3.92 % (specification, Power grid).

## Building

| Command | What it does |
|---|---|
| `make ci` | the landing checks that CI runs (this is the test command) |
| `make signoff` | everything from a clean checkout to GDS and the hand-off views, the sign-off command and the project's own checks |
| `make synth`, `make place`, `make layout` | synthesis, layout through placement, layout to GDS |
| `make handoff` | hand-off views of the routed block in build/handoff: GDS, netlist, LEF abstract, SPEF, Liberty at the slow and fast corners, pin order, constraints and the rule check report |
| `make equiv EQUIV_NETLIST=...`, `make equiv-units EQUIV_NETLIST=...` | equivalence of a flat netlist with the RTL, whole and unit by unit |
| `make bench` | every run of the top-level bench in the simulator |
| `make reset-sync-check` | the reset synchronizer's unit bench, with its bad case |
| `make model` | the flit replay models (outside CI; needs the Debian package rumur) |

Build results go to `build/`, which may be a link to a larger disk. Runs and their records are in
[runs/](runs/).

## Tools

The project needs the machine's sign-off command, `signoff`, which judges every result; only its
SIGNOFF PASS counts as signed off. Synthesis, the router, the simulator and the equivalence checker are
named, with their versions and the steps they run, in [tools/README.rst](tools/README.rst).
OpenROAD-flow-scripts with its ASAP7 platform, OpenROAD, KLayout, Verilator, Python 3 and rumur (for
`make model`) are used as installed. The functional SDC sources the sign-off command's SDC helper
(`at_mean_arrival`), which the top must have as well.
