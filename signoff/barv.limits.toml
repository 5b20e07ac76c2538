kind = "block"
kit = "asap7"
cells = 100000

[limits]
# the block's share of the 3% per rail; the switch grid from its bumps to the M9 straps takes the other 1.5%
ir_drop_pct = 1.5

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_256x32 = 1.2
macro_mw.fakeram7_64x256 = 2.5
macro_mw.fakeregfile_64x64 = 0.6

[[timing.clock]]
name = "cfg_clk"
modes = ["func", "mbist"]
period_ns = 1.8868
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 0.9434
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "host_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
against = "mean"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "lane_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
against = "mean"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2.0

[[timing.port]]
name = "axi_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.85]
output_ns = [0.0, 0.85]
against = "mean"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2.0

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2.0

[[goal]]
figure = "bench_req_per_kcycle"
min = 3990

[[goal]]
figure = "bench_cpl_per_kcycle"
min = 3990

[[goal]]
figure = "bench_req_latency_cycles"
max = 8

[[goal]]
figure = "bench_cpl_latency_cycles"
max = 6

[[goal]]
figure = "bench_mbist_cycles"
max = 20000

# outline frozen with the RTL: die 294.678 x 185.76 um
[[goal]]
figure = "die_area_um2"
max = 54740
