# Release 3.0 at the 1.1 GHz grade: the layout of signoff/rxc.toml with the core clock at 909 ps, and
# the grade's goals
include = "signoff/rxc_fast_block.toml"
name = "rxc_fast"
design = "build/design_fast.json"

[files]
synth = "build/synth/rxc_synth.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

[frozen]
start = "build/release-2.2/build/eco/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "a new layout of new RTL on release 2.2's outline, pins and pin order, so that a release 3.0 copy takes a release 2.2 copy's place"

# Cell power over the whole workload run: at most 65.5 mW, the 1.0 GHz goal of 59.5 mW scaled by the
# clock rate. The macros' share is the sign-off command's own, so it is taken out.
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 65.5

# release 2.1's target: at most release 2.0's 97,844 placed cells
[[goal]]
figure = "placed_cells"
max = 97844
