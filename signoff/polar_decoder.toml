include = "signoff/polar_decoder.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/asap7/polar_decoder/base/1_2_yosys.v"
odb = "build/flow/results/asap7/polar_decoder/eco/6_final.odb"
gds = "build/flow/results/asap7/polar_decoder/eco/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# MACROS
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# POWER
[power]
workload = "test=full_load"
from_ns = "full_load_from_ns"
to_ns = "full_load_to_ns"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains by the flow after synthesis"

# SCAN PORT BUDGETS
# Functional mode: the chain pins are timed against core_clk like any port.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.39]

# Shift mode: the tester drives and samples every port at 100 MHz.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# CLOCK DOMAIN CROSSINGS
# Ring requests reach the core registers, and their answers return, by a
# four-phase request and acknowledge handshake. The acknowledge is held until
# the request falls, through a core reset as well. The request is held until the
# acknowledge rises or the ring node sees the core in reset, and a ring reset
# drops it.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_registers.acknowledge"]
reason = "handshake levels, each into a two-stage sync_cell of the other domain"

# Each domain's synchronized reset tells the other domain that it is in reset.
# The ring node takes the core reset one core_clk edge after it applies.
[[crossing]]
scheme = "synchroniser"
from = ["core_reset_late", "u_ring_reset.stage2_n"]
reason = "synchronized reset levels, each into a two-stage sync_cell of the other domain"

# The request fields stay in the ring node from the frame's end until the
# acknowledge returns. The core registers load them only after the synchronized
# request, and the ring node takes the answer only after the synchronized
# acknowledge, so both loads see settled data.
[[crossing]]
scheme = "qualified"
from = ["u_ring.command", "u_ring.request_address", "u_ring.request_data"]
reason = "request fields held through the handshake, loaded by the core behind u_registers.u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_registers.response_status", "u_registers.held_data_low", "u_registers.held_data_high"]
reason = "answer held through the handshake, loaded by the ring node behind u_ring.u_acknowledge_sync"

# The raw reset pins reach only the first stage of their reset synchronizers.
# Shift mode times both clocks together and needs no entry.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage1_n"]
modes = ["func"]
reason = "sampled by two core_clk stages, assertion and release alike"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1_n"]
modes = ["func"]
reason = "sampled by two ring_clk stages, assertion and release alike"

# STRUCTURE
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch (stitched as DLLx1, sized to DLLx2 by placement repair) where a scan chain passes from ring_clk to core_clk flops"
