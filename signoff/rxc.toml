# Release 2.2: the functional ECO on release 2.1's routed block, with the RTL patch of eco/ and the
# SRAM input repair, and release 2.1's own targets as goals
include = "signoff/rxc_block.toml"
name = "rxc"
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/rxc_synth.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# The ECO adds and rewires cells and reroutes their nets. The pins, their order and the outline are
# release 2.1's, which the chip's floorplan holds.
[frozen]
start = "build/layout/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_tlp_parser.u_back.ecrc_en_history[0]$_DFF_P_", "u_tlp_parser.u_back.ecrc_en_history[1]$_DFF_P_"]
reason = "a functional ECO and a slew repair on release 2.1's routed block keep its ports, pins, outline and clock tree; the clock tree gains the ECO's two new flops as sinks"

# Cell power over the whole workload run: at most 59.5 mW, release 2.0's 61.8 mW less half of its hold
# cells' 5.7 mW and 0.5 mW for the clock tree and resizing. The macros' share is the sign-off
# command's own (their views and 3 mW each), so it is taken out.
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 59.5

# release 2.0's outline, frozen at its RTL freeze: die 189.648 x 301.050 um
[[goal]]
figure = "die_area_um2"
max = 57094

# Release 2.1's 91,691 placed cells and at most 1 % more for the ECO: 92,607.
[[goal]]
figure = "placed_cells"
max = 92607

# The ECO removes no cell of release 2.1, and moves and reroutes no more than run eco-02 did
# (legalization of its cells and of the routed repair's buffers).
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 84

[[goal]]
figure = "nets_rerouted"
max = 2586
