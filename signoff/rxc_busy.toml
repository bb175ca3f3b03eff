# Power and IR over the busiest part of the workload run
include = "signoff/rxc_block.toml"
name = "rxc"

[files]
synth = "build/synth/rxc_synth.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# The workload's line-rate stream drives a valid west beat in every cycle from 111 ns to 4207 ns,
# and sw_data forwards one from 128 ns to 4224 ns. The window keeps clear of both ends.
[power]
from_ns = 150
to_ns = 4150

# Cell power over the window: at most 79.8 mW, 10 % under release 1.1's 88.7 mW.
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 79.8
