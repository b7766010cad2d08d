kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# PORTS
[[timing.port]]
name = "llr_in_*"
modes = ["func"]
input_ns = [0.0, 0.53]
output_ns = [0.0, 0.53]

[[timing.port]]
name = "dci_out_*"
modes = ["func"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# LAYOUT
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power at full rate, for the static drop
[power]
macro_mw.fakeram7_64x256 = 4.0
macro_mw.fakeram_256x64 = 2.5
macro_mw.fakeregfile_64x64 = 1.5

# THROUGHPUT
[[goal]]
figure = "bench_candidate_cycles"
max = 2000

# OUTLINE
# Fixed at RTL freeze: 54 % utilization at 1.25:1 gives a die of
# 240.786 x 193.050 um (core 238.626 x 190.890 um).
[[goal]]
figure = "die_area_um2"
max = 46484
