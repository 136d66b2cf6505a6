# tsc_top: the top level with eight tsc_tile partitions and twelve SRAM macros
kind = "block"
kit = "asap7"

# ceiling: twice the planned 18,000 cells of the top's own
cells = 36000

# 2% of the 3% per rail; each tile has the other 1%
[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# longest bound on the asynchronous reset into its synchronizer
[timing]
max_delay_ns = 0.891

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.891
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# tower streams: the link layer is across the die
[[timing.port]]
name = "tower*"
modes = ["func"]
input_ns = [0.0, 0.445]

# output stream and its ready: the formatter is adjacent
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# scan shift at 100 MHz
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "tower*"
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# every port, clock and reset too, in both modes
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# IR analysis: macro power estimates
[power]
macro_mw.fakeram7_64x256 = 3.0
macro_mw.fakeregfile_128x64 = 4.0

# throughput and header latency, from the top bench's workload run
[[goal]]
figure = "bench_towers_per_cycle"
min = 64.0

[[goal]]
figure = "bench_header_latency_cycles"
max = 40.0

# outline at RTL freeze: bounding box of the L, 344.7 x 507.1 um, with 3% for a
# wider bank-to-tile channel
[[goal]]
figure = "die_area_um2"
max = 180000.0
