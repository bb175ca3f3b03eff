# Release 1.1: metal-only ECO on the routed block of release 1.0. The M6 and M7 supply straps are
# redrawn at the minimum width, so that every reserved track beside them can carry a chip wire.
# The ECO is judged by the block's name, so the record check holds its figures to release 1.0's.
include = "signoff/rxc_block.toml"
name = "rxc"

[files]
synth = "build/synth/rxc_synth.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

[frozen]
start = "build/layout/final.def"
keep = ["ports", "netlist", "clock_tree", "base_layers", "pins", "pin_order", "outline"]
# Every layer but M6, M7 and their vias is held. A V5 or V7 cut comes with its via's landing on M5
# or M8, inside the unchanged M5 or M8 strap, and the check counts that landing as a change of the
# layer, so M5 and M8 are left out too; the cells_* and nets_rerouted goals below keep every signal
# wire on them.
layers = ["V0", "M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "V8", "M9"]
reason = "only the supply straps on M6 and M7, their V5, V6 and V7 cuts and those cuts' landings change"

# no cell added, removed, resized or moved, and no net rerouted but the two supply nets
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2
