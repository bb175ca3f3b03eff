# Release 1.0: the routed block from the flow
include = "signoff/rxc_block.toml"

[vars]
synth_dir = "build/synth"
layout_dir = "build/layout"

[files]
synth = "$synth_dir/rxc_synth.v"
def = "$layout_dir/final.def"
gds = "$layout_dir/final.gds"

