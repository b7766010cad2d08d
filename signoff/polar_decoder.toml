include = "signoff/polar_decoder.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/asap7/polar_decoder/base/1_2_yosys.v"
odb = "build/flow/results/asap7/polar_decoder/base/6_final.odb"
gds = "build/flow/results/asap7/polar_decoder/base/6_final.gds"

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
