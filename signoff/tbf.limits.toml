kind = "block"
kit = "asap7"
cells = 104000                 # twice the planned 52,000, as a ceiling

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.0             # crossings and asynchronous inputs, one core period

# functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "clk_apb"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.01, 0.2]

# scan shift
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "clk_apb"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.2]

# carrier from the modem
[[timing.port]]
name = "carrier_*"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

# element ports
[[timing.port]]
name = "elem_*"
modes = ["func"]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# apb
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# macro power for the drop analysis
[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeregfile_64x64 = 3.0
macro_mw.fakeregfile_32x46 = 3.0
macro_mw.fakeram7_64x256 = 3.0

# throughput and latency from the workload
[[goal]]
figure = "bench_frame_cycles"
min = 256
max = 256

[[goal]]
figure = "bench_valid_pct"
min = 100

[[goal]]
figure = "bench_max_latency_cycles"
max = 560

[[goal]]
figure = "bench_max_latency_spread_cycles"
max = 0

# outline frozen at the RTL freeze: die 179.712 x 121.230 um
[[goal]]
figure = "die_area_um2"
max = 21786.5
