# Power and IR over the busiest part of the workload run
include = "signoff/rxc.toml"

# The workload's line-rate stream drives a valid west beat in every cycle from 111 ns to 4207 ns,
# and sw_data forwards one from 128 ns to 4224 ns. The window keeps clear of both ends.
[power]
from_ns = 150
to_ns = 4150
