# Power and IR over the busiest part of the workload run, on release 3.0's layout at 1.1 GHz
include = "signoff/rxc_fast_block.toml"
name = "rxc_fast"
design = "build/design_fast.json"

[files]
synth = "build/synth/rxc_synth.v"
def = "build/layout/final.def"
gds = "build/layout/final.gds"

# At 909 ps the workload's line-rate stream runs from about 101 ns to 3828 ns at the west pins, and
# sw_data forwards one to 3844 ns. The window is signoff/rxc_busy.toml's scaled by the clock period,
# and keeps clear of both ends.
[power]
from_ns = 140
to_ns = 3770

# Cell power over the window: at most 77.1 mW, the 1.0 GHz goal of 70.1 mW scaled by the clock rate.
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 77.1
