# Release 2.1: the routed block from the flow, with release 2.1's own targets as goals
include = "signoff/rxc_block.toml"

[vars]
synth_dir = "build/synth"
layout_dir = "build/layout"

[files]
synth = "$synth_dir/rxc_synth.v"
def = "$layout_dir/final.def"
gds = "$layout_dir/final.gds"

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

# release 2.0's 109,709 placed cells less half of its 23,730 hold cells
[[goal]]
figure = "placed_cells"
max = 97844
