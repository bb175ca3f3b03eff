# Settings of the 1.1 GHz grade's block, for its sign-off and its busiest window: those of
# signoff/rxc_block.toml, which includes the 1.0 GHz limits and so cannot be included here, with the
# modes naming the grade's functional constraints
include = "signoff/rxc_fast.limits.toml"
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/fast/rxc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rxc_shift.sdc"]

# The macros' views are run-time copies of the kit's with a transition limit on every input
# (specification, Macro input slew), so that the electrical check holds those pins to it.
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]
lib = { slow = "build/views/fakeregfile_128x64.lib", typical = "build/views/fakeregfile_128x64.lib", fast = "build/views/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]
lib = { slow = "build/views/fakeram7_64x256.lib", typical = "build/views/fakeram7_64x256.lib", fast = "build/views/fakeram7_64x256.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by the layout flow"

# scan ports: the specification's own budgets, half of the 10 ns shift period on each side
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# In functional mode the chains' last flops still drive scan_out.
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# Functional ports keep their functional budgets in shift mode.
[[timing.port]]
name = "phy_*"
modes = ["shift"]
input_ns = [0.0, 0.400]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "dl_*"
modes = ["shift"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "sw_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["ring_in_*", "ring_out_*", "ring_node_id*"]
modes = ["shift"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.100]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# resets: each raw reset reaches only its two reset synchronizers
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside reset pins, each released through a two-flop reset synchronizer in both domains"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "the tester holds both resets high while shifting; the synchronizers stay off the chains"

# register crossing between the ring node and the core registers
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.ring_request_toggle", "u_registers.core_ack_toggle"]
reason = "request and acknowledge toggles, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.ring_request_write", "u_ring_node.ring_request_data", "u_ring_node.request_offset"]
reason = "request words held stable from two ring cycles before the request toggle until its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_registers.core_response_data"]
reason = "response word held stable from five core cycles before the acknowledge toggle"
