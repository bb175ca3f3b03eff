# rxc: flit-mode PCIe 6 receive checker

rxc checks everything that arrives on one x8 port of a 144-lane PCIe 6 switch while the link runs in
flit mode. A 512-bit beat arrives from the PHY every cycle of the core clock, 1.0 GHz or, in the faster
grade, 1.1 GHz. The block checks
the 64-bit flit CRC, the flit sequence numbers and the partner's Ack/Nak, parses up to four TLP headers
per cycle, checks format, length, type, poison and ECRC, keeps the receive credits of two VCs, holds
each flit in a 32-slot buffer until its verdict, and forwards good flits and one descriptor per TLP to
the switch core. Errors are recorded in AER registers that the 400 MHz management ring reads and
writes. It is one flat ASAP7 block with 14 SRAM macros, timed at SS 0.63 V 100 C and FF, and the
switch places 18 copies of it.

![rxc routed block](runs/pictures/block.png)

The layout of releases 3.0 and 3.0.1 (run speed-04): macros outlined and named, standard cells shaded by unit,
long signal wires dimmed, supplies left out (`make readme-picture`). The PHY is on the west (left)
edge and the switch core on the east.

## Targets and results

Release 3.0 is the 1.1 GHz speed grade: release 2.2's function on release 2.2's outline, pins, pin
order and reserved tracks, laid out for a core clock of 909 ps at SS (specification, Release 3.0:
the 1.1 GHz grade). One routed layout is signed off at both grades, `signoff/rxc_fast.toml` at
909 ps and `signoff/rxc.toml` at 1.0 ns. Two RTL rewrites shorten the deepest cones without moving
a register: the credit check decides its four slots in parallel, and the start finder forms each
stage's ECRC registers in closed form. Both are proved equal to release 2.2's RTL, so nothing at
the ports or registers changes. The flow now synthesizes and repairs at 909 ps and repairs the SRAM
inputs in a placed and a routed stage of their own.

Release 3.0.1 is release 3.0 with one assertion of the start finder mended: the check that every
earlier flit has its verdict stopped a simulation with assertions enabled at a legal link drop, and
now holds while the link is up (design review, row 93). It changes no gate. Synthesis and the layout
give release 3.0's netlist and routed DEF byte for byte, so the figures below are release 3.0's, and
the sign-off command passed them again on release 3.0.1's build
([runs/release-3.0.1.rst](runs/release-3.0.1.rst)).

The figures come from the sign-off runs that recorded release 3.0's figures on its layout (run
signoff-09, [runs/signoff-09-release-3.0.rst](runs/signoff-09-release-3.0.rst)), whose DEF the
release builds of commits fb1310c (release 3.0) and 450316a (release 3.0.1) reproduced byte for
byte in clean clones ([runs/release-3.0.rst](runs/release-3.0.rst),
[runs/release-3.0.1.rst](runs/release-3.0.1.rst)), unless a row names another source. Release 2.2's
figures are those of its own records (runs signoff-08 and speed-01). Figures that rest on the
typical-only SRAM views (power, IR drop, timing and slew at the macros) are estimates.

| Target | Limit | Release 3.0 at 909 ps | Release 3.0 at 1.0 ns | Release 2.2 (at 909 ps; at 1.0 ns) | Source |
|---|---|---|---|---|---|
| Setup, func, SS | WNS ≥ 0 (no failing endpoint at 909 ps) | +4.8 ps, no failing endpoint (`dl_tx_next_seq[8]`) | +95.8 ps | −71.8 ps, 548 endpoints; +19.2 ps | sign-off slack |
| Setup, TT and FF | WNS ≥ 0 | +77.1 and +112.7 ps | +168.1 and +203.7 ps | +65.4 and +106.9 ps; +156.4 and +197.8 ps | sign-off slack |
| Hold at FF (10 ps uncertainty) | ≥ 0 | +3.6 ps (+11.4 ps at SS, +8.0 ps at TT) | the same | +4.0 ps | sign-off slack |
| Hold at every input port at FF | ≥ 10 ps | +18.4 ps or more at both periods | | +18.5 ps | `make routed-timing`, `make routed-timing-fast` |
| Cell power over the workload, TT | ≤ 65.5 mW; ≤ 59.5 mW | 64.3 mW | 58.8 mW | 63.0 mW; 57.6 mW | sign-off goals |
| Cell power in the busiest window | ≤ 77.1 mW; ≤ 70.1 mW | 75.9 mW, drop 1.46 % | 69.0 mW, drop 1.37 % | 67.4 mW at 1.0 ns | `signoff/rxc_fast_busy.toml`, `signoff/rxc_busy.toml` in the release build |
| Static IR drop, each rail | ≤ 3 % | 1.45 % (10.2 mV) | 1.37 % (9.56 mV) | 1.45 %; 1.36 % | sign-off ir |
| Placed cells; hold cells | ≤ 97,844; ≤ 11,865 | 94,109; 5,768 | the same layout | 92,295; 5,759 | sign-off goals, `make hold-cell-check` |
| SLVT share of the routed cells | ≤ 35 % (the plan's budget 20 %) | 7.21 % | the same layout | 4.76 % | `make area-vt-check` |
| Slew at every SRAM input, SS, TT and FF | ≤ 217 ps | 199.0 ps at SS, 0 pins over at SS, TT and FF | the same layout | 130.9 ps | sign-off electrical |
| Port registers and macro clock pins | within 30 ps of the flops' mean | ports within 21.9 ps (SS) and 13.9 ps (FF), macros within 11.7 and 11.6 ps | the same layout | 11.8 and 6.8 ps at SS | `make clock-report` |
| Ack/Nak latency, line rate, descriptor drain | ≤ 7 edges, 100 %, 100 % | 5 edges, 100 %, 100 % | 5 edges, 100 %, 100 % | the same | bench |
| Rule check, routing markers, drc, lvs | 0, 0, pass, pass | 0 um trunk wire off M6 and M7, 0 padding faults, 0 shapes on reserved tracks; 0 markers; drc and lvs pass | the same layout | the same | `make rule-check`, sign-off |
| Die area; outline, pins, pin order | 57,094 um²; release 2.2's | 57,093.5 um²; unchanged (sign-off frozen check against release 2.2's routed block) | the same layout | 57,093.5 um² | sign-off goals and frozen |
| Scan netlist at RTL freeze | reported against 45 % (13,163 um²); at most 13,710 um² | 13,430.5 um² (45.49 %) | the same netlist | 13,137 um² | `make area-vt-check` (run synth-02) |
| Integration trial | every chip net on its reserved track, no marker | 1,176 of 1,176 M6 and 741 of 741 M7 tracks open; guided routes on track with no marker | the same layout | the same | `make handoff` |
| Landing checks | about 20 minutes | 10.8 minutes in a clean clone of commit 450316a beside a release build, 23 steps passing | | 5.7 minutes | `.ci/run` with an empty HOME |

Release 3.0 keeps 4.8 ps of setup at SS at 909 ps on the south inputs (`dl_tx_next_seq` to the
Ack/Nak unit), whose hold cells, not logic, fill the 229 ps that their 650 ps budget leaves inside
the cycle; their hold at FF is 29.4 ps against the 10 ps floor (design review, row 84). Every
register path has more than 30 ps on the flow's extraction (run speed-04).

## Releases

Release 3.0.1 is commit 450316a. From a clean clone of it with an empty HOME, `make signoff` ran
end to end in 182 minutes with all 28 steps passing, the project's own bench run and its assertion
bad case among them: it rebuilt release 3.0's netlist and layout byte for byte (DEF MD5
`afdc2bae...`), and the sign-off command passed both grades with the release bars against the
record of run signoff-09 ([runs/release-3.0.1.rst](runs/release-3.0.1.rst)). The commits after
450316a change only documents and run records.

Release 3.0 is commit fb1310c. From a clean clone of it with an empty HOME, `make signoff` ran
end to end with every step passing: it rebuilt release 3.0's layout with the DEF of runs speed-04
and signoff-09 (MD5 `afdc2bae...`), built release 2.2's routed block from its own commit with the
DEF of run signoff-08 (`5c0a7bcf...`), passed the hand-off views of both grades and the integration
trial, gave `SIGNOFF PASS rxc_fast: 30 passed` and `SIGNOFF PASS rxc: 30 passed` with the release
bars, the lock compared and the record of run signoff-09, and passed both busiest windows' goals
and every check of the project's own that it runs ([runs/release-3.0.rst](runs/release-3.0.rst)).
The stand-in drc on the windows that no sign-off draw reads (`make drc-unread`) is not among them;
it ran on release 3.0.1's build of the same layout and fails (open items). The commits
after fb1310c change only documents and run records. Release 3.0 was reviewed before release
(design review, rows 83 to 92).

Release 3.0.1 is the product at 1.1 GHz and, since release 3.0's layout meets release 2.1's goals
at 1.0 ns too, at 1.0 GHz, where it replaces release 2.2; it replaces release 3.0 at both. Release 2.2 stays buildable from its own commit,
79fbf71: `git checkout 79fbf71 && make signoff` builds its layout and sign-off as recorded in
[runs/release-2.2.rst](runs/release-2.2.rst), and `make release-2.2` builds its routed block in a
work tree of its own, which release 3.0's sign-off reads for its frozen pins and outline. Release
2.1 is commit 00d7dff ([runs/release-2.1.rst](runs/release-2.1.rst)), release 2.0 commit ec7b242
([runs/release-2.0.rst](runs/release-2.0.rst)), release 1.1 commit 767ec60
([runs/release-1.1.rst](runs/release-1.1.rst)) and release 1.0 commit 0c40933
([runs/release-1.0.rst](runs/release-1.0.rst)); each builds from its own commit the same way.
Release 3.0's layout needs no ECO. The ECO scripts and patches of releases 1.1 and 2.2 stay in
[eco/](eco/README.rst) and tools/eco/, outside the build and the landing checks; they run at
commits 767ec60 and 79fbf71.

A release 3.0 copy takes a release 2.2 copy's place in the chip's floorplan unchanged, with new
views and constraints (integration notes, Changes in release 3.0). The crossing's toggle reaches
the synchronizer 116 to 39 ps before the core clock's edge there (release 2.2: 126 to 55 ps), so a
ring write still applies from cycle 11 or 12 after its last ring word at 1.0 ns and from cycle 12
or 13 at 909 ps (interface, When an access takes effect; run speed-04).

## What is closed and open

Closed: the specification and interface, the integration notes
([doc/integration.rst](doc/integration.rst)), the two replay models (`make model`), the full RTL at 4
header slots with all 14 macros, the self-checking bench (the twelve locked runs, passing under the
sign-off command and in the four-state simulator at 1.0 and 0.909 ns, with the planted faults of
`make bench-faults`), the reset synchronizer's unit bench, coverage and mutants, constraints for
the func and shift modes of both grades, the SRAM input limit in the flow, the floorplan, the power
grid with minimum-width M6 and M7 straps, scan (17 chains), clock tree, the hold repair by path
class, routing, GDS, the hand-off views of both grades (`make handoff`) with an abstract that keeps
every reserved track open, the integration trial on it, timing models checked against the block,
the rule check, the equivalence of the routed netlist with the RTL and of the two rewritten units
with release 2.2's, the cycle in which a ring access takes effect with the crossing's offset
checked on the routed block, release 3.0's plan, its review and the release review (design
review, rows 73 to 92), and link drops at the first to third edge after a flit's beat 3 in the
project's own bench run dropedges, which the start finder's mended check passes (row 93, run
bench-01).
Every target of release 3.0 is met at both grades, and [signoff/](signoff/) lists nothing as
pending.

Open:

- the south inputs meet setup at 909 ps by 4.8 ps only; their hold cells, not logic, take the
  cycle, and a margin that frees them needs a layout trial of its own (design review, row 84);
- run dropedges runs in the four-state simulator only: the sign-off command's bench takes at most
  the design file's twelve runs, so no coverage or mutant figure includes it (run bench-01);
- mutants 16 and 102 survive; no stimulus at the ports tells either apart, which the design review
  shows (section The surviving mutants);
- the clock gate of the parser's older window beat saves only clock power, so no bench can catch a
  gate that is always enabled (design review, section Release 2.0);
- run meets resolves 10 of its 32 ECRC Check Enable landings to one cycle; the other 22 have no
  read-out in the landing cycle by design and read K+4 or K+5 (design review, row 62). It times the
  Uncorrectable Mask and an error status read, not the Correctable Mask, the severity or the
  control enables. With the core at 1.0 ns and the ring at 3.0 ns or slower it ends on its watchdog,
  and at 1.0 ns it takes 58,798 of the watchdog's 60,000 cycles;
- the integration trial passes on routes guided along the reserved tracks; on the global router's
  own plan some M6 and M7 chip nets of the stacked pair leave their tracks near the copies' edges,
  so the chip must guide its nets across a copy (run trial-01). The trial routes no pin net, places
  no MY or R180 copy, and checks the minimum and wide-metal spacings but none of the LEF58 rules;
- the static IR figures are the block's own share with the supply at every M9 strap; the chip's grid
  above adds to them;
- tool: the sign-off command's drc draws skip the windows over the SRAM macros, whose layout is a
  black box. Tried again with version 1.6d on release 3.0.1's build, each grade's run read the same
  118 of the 589 windows (release 2.2's draws: 414). The stand-in check of the kit's deck on the
  other 471 windows (`make drc-unread`) fails there on 8 markers of LIG.SDT.S.8, one inside each
  of the 8 DFFASRHQNx1_ASAP7_75t_L cells (the reset synchronizers' cleared flops, near the north
  edge). The kit's layout of that master gives the same marker on its own, but the check has no
  stock sample of that master, so it stays failed (run release-3.0.1). On release 2.2 it passed
  (run signoff-08).

## Building

| Command | What it does |
|---|---|
| `make ci` | the landing checks that CI runs (this is the test command): the sign-off command's lock, design, bench, coverage and mutants at 1.0 ns and its lock, design and bench at 0.909 ns, the planted faults at both periods, the bench's check cases, the trial, header log, hold record and stage constraint checks' cases, the project's own bench run with its assertion bad case, and the flow through placement (with the placed SRAM input stage) with its checks and the equivalence of the placed netlist, 23 steps |
| `make signoff` | everything from a clean checkout: synthesis, release 3.0's layout to GDS, release 2.2's routed block from its own commit for the frozen pins and outline, the hand-off views of both grades with the integration trial, the sign-off of both grades with the release bars against the record in runs/signoff.csv (written beforehand by `signoff run ... --record`), both grades' busiest windows, and the project's own checks |
| `make synth`, `make place`, `make layout` | synthesis at 909 ps, layout through placement with the placed SRAM input stage (`make macro-inputs`), layout to GDS with the hold repairs after the tree, on the global routes and after detailed routing and the routed SRAM input stage (`make macro-inputs-routed`) |
| `make release-2.2`, `make grade-design` | release 2.2's routed block built from commit 79fbf71 in a work tree under build/, and the 1.1 GHz grade's design file with the period of its functional SDC |
| `make macro-views`, `make macro-slew` | the SRAM views with the input transition limit, and the slew at every macro input of the release block at SS and FF on the flow's and sign-off's extraction |
| `make integration-trial` | two copies of the abstract in a small top with a chip net on every reserved track, routed and checked against the abstract and the GDS, after the check's own cases (run by `make handoff`) |
| `make bench-faults` | the planted faults that the bench's run meets must catch, each on a patched copy of the RTL, at 1.0 and 0.909 ns, each with a compared value |
| `make bench-check-cases` | the bench's own checks (slot, edge grid, case files) against committed bad cases, each of which must fail |
| `make drc-unread` | the kit's DRC deck on the windows that no sign-off drc draw read, calibrated on windows that the draws read, with its bad case |
| `scripts/path_classes.tcl`, `scripts/path_classes.py` | failing or thin setup endpoints of a saved stage grouped by the start and end register, for judging a change at placement or global route |
| `make handoff` | hand-off views of the release layout in build/handoff: GDS, netlist, LEF abstract with the reserved tracks open and its track count (the tool's own abstract must fail it), SPEF, Liberty at the slow and fast corners, pin order, constraints written flat and the rule check report, with the 1.1 GHz grade's Liberty and constraints in build/handoff/fast |
| `make view-check` | the hand-off timing models against the timer on the routed block, with a bad model that must fail |
| `make routed-timing` | setup and hold of both modes at SS and FF on extracted wires, and hold at every input port against its 10 ps floor, with a floor that must fail; `make routed-timing-fast` does the same for the 1.1 GHz grade's func mode |
| `make speed-baseline` | the 1.1 GHz grade's paths at SS and hold at FF on sign-off's extraction, grouped by class and unit, each port group against its budget, and the crossing's offset against the range in which the interface's landing cycles hold (with a range that must fail); it reads a sign-off run of `signoff/rxc_fast.toml` (`SPEED_SIGNOFF`) |
| `make hold-record` | hold slack at FF of every endpoint by path class at each saved stage, estimates against extraction, and every hold cell by the stage that inserted it, with area and power (from the sign-off command's power table when present) |
| `make hold-cell-check CHECKS_DEF=...`, `make stage-constraints-check` | hold cells against release 2.1's target and no hold buffer outside hold repair or on an output port; the constraints of every stage carry the sign-off budgets alone; each with its bad cases |
| `make equiv EQUIV_NETLIST=...`, `make equiv-units EQUIV_NETLIST=...` | equivalence of a flat netlist with the RTL, whole and unit by unit |
| `make bench` | every run of the top-level bench in the simulator at 1.0 and 0.909 ns (`BENCH_PERIODS`): the design file's twelve and the project's own (`OWN_BENCH_RUNS`, run dropedges) |
| `make bench-own`, `make bench-assert-cases` | the project's own runs alone, and the bad assertions (tests/cases/bench_asserts) that must end them, at both periods |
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
