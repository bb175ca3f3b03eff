# Power and IR over the busiest part of the workload run, on release 3.0's layout at 1.0 GHz
include = "signoff/rxc_block.toml"
name = "rxc"
design = "design.json"

[files]
synth = "build/synth/rxc_synth.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# The workload's line-rate stream drives a valid west beat in every cycle from 111 ns to 4207 ns,
# and sw_data forwards one from 128 ns to 4224 ns. The window keeps clear of both ends.
[power]
from_ns = 150
to_ns = 4150

# Cell power over the window: at most 70.1 mW, release 2.0's 72.9 mW less half of its hold cells'
# share there (about 6.7 mW) and 0.5 mW for the clock tree and resizing.
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 70.1
