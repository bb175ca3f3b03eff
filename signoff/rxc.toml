# Release 3.0 at 1.0 GHz: the layout built at the 1.1 GHz grade's period, signed off at the
# specification's 1.0 ns, with release 2.1's goals
include = "signoff/rxc_block.toml"
name = "rxc"
design = "design.json"

[files]
synth = "build/synth/rxc_synth.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# Release 3.0 takes release 2.2's place in the chip's floorplan, so its ports, pins, pin order and
# outline are release 2.2's, whose routed block make release-2.2 builds from its own commit.
[frozen]
start = "build/release-2.2/build/eco/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a new layout of new RTL on release 2.2's outline, pins and pin order, so that a release 3.0 copy takes a release 2.2 copy's place"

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

# release 2.1's target: at most release 2.0's 97,844 placed cells
[[goal]]
figure = "placed_cells"
max = 97844
