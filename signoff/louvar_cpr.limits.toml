# Louvar-CPR top: the specification's limits
kind = "block"
kit = "asap7"
cells = 44000                   # twice the planned 22,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0               # the top's share of the 3% per rail

[routing]
top_layer = "M7"

[power]
macro_mw.fakeregfile_64x64 = 2.5

# clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.6667              # 1.5 GHz core clock
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.3334              # 750 MHz, divided from clk
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 5.0                 # scan shift at 200 MHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["axi_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]
optional = true

# ports in functional mode
[[timing.port]]
name = ["sym_in_*"]
modes = ["func"]
input_ns = [0.0, 0.270]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["sym_out_*"]
modes = ["func"]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.730]
output_ns = [0.0, 0.730]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.270]         # other core-clock ports: rst_n, axi_phase, scan
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# ports in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# throughput and latency
[[goal]]
figure = "bench_lanes"
min = 3
max = 6

[[goal]]
figure = "full_rate"            # symbols a cycle in the sustained workload, against 8 x LANES
value = "bench_symbols_per_cycle - 8 * bench_lanes"
min = 0

[[goal]]
figure = "bench_latency_cycles"
max = 40

# outline, fixed at the RTL freeze
# Eight tiles of 64.8 um at channels under 10 um, the west column, and the
# south and north strips give a die of 612.576 x 184.95 um.
[[goal]]
figure = "die_area_um2"
max = 113300
