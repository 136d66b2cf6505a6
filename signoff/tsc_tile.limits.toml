# tsc_tile: the tile partition, hardened once and placed eight times
kind = "block"
kit = "asap7"

# ceiling: twice the planned 27,000 cells
cells = 54000

# 1% of the 3% per rail; the top level has the other 2%
[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

# outline at RTL freeze: 2:1 at 52% utilization, 116.64 x 58.32 um
[[goal]]
figure = "die_area_um2"
max = 6810.0
