# Power and IR over the busiest part of the workload run, on release 3.0's layout at 1.1 GHz
include = "signoff/rxc_fast_block.toml"
name = "rxc_fast"
design = "build/design_fast.json"

[files]
synth = "build/synth/rxc_synth.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# the window of signoff/rxc_busy.toml, inside the workload's line-rate stream at either period
[power]
from_ns = 150
to_ns = 4150

# Cell power over the window: at most 77.1 mW, the 1.0 GHz goal of 70.1 mW scaled by the clock rate.
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 77.1
