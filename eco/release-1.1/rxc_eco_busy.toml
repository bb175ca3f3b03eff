# Power and IR of the ECO's layout over the busiest part of the workload run, the window of
# signoff/rxc_busy.toml
include = "signoff/rxc_eco.toml"

[power]
from_ns = 150
to_ns = 4150
