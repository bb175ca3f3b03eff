# Release 2.0: the routed block from the flow, with release 2.0's own targets as goals
include = "signoff/rxc_block.toml"

[vars]
synth_dir = "build/synth"
layout_dir = "build/layout"

[files]
synth = "$synth_dir/rxc_synth.v"
def = "$layout_dir/final.def"
gds = "$layout_dir/final.gds"

# Cell power over the whole workload run: at most 68.2 mW, 10 % under release 1.1's 75.8 mW. The
# macros' share is the sign-off command's own (their views and 3 mW each), so it is taken out.
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 68.2

# outline of release 2.0, frozen at its RTL freeze: die 189.648 x 301.050 um, under release 1.1's 61,886.5 um2
[[goal]]
figure = "die_area_um2"
max = 57094

# fewer placed cells than release 1.1's 124,740
[[goal]]
figure = "placed_cells"
max = 124739
