# Fast speed grade of the rxc block: the core clock at 1.1 GHz (0.909 ns) at the slow corner,
# every other clock, mode, uncertainty and port budget as the specification's, on the
# outline that the chip's floorplan holds for the block.
kind = "block"
kit = "asap7"
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# SRAM power for IR analysis, an estimate on abstract models
[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram7_64x256 = 3.0

# functional clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

# scan shift
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.075]

# west: PHY receive
[[timing.port]]
name = "phy_*"
modes = ["func"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# south: transmit data link
[[timing.port]]
name = "dl_*"
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# east: switch core ingress
[[timing.port]]
name = "sw_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# north: management ring
[[timing.port]]
name = ["ring_in_*", "ring_out_*", "ring_node_id*"]
modes = ["func"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.100]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# every other port, clocks included, in every mode
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# sustained beat rate at the east data port, and the Ack/Nak latency in core clock edges
[[goal]]
figure = "bench_line_rate_pct"
min = 100.0

[[goal]]
figure = "bench_acknak_latency_cycles"
max = 7

# the outline of the release in the chip's floorplan: die 189.648 x 301.050 um
[[goal]]
figure = "die_area_um2"
max = 57094
