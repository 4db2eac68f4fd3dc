kind = "block"
kit = "ihp-sg13g2"
cells = 56000                  # twice the 28,000-cell estimate of one beam partition

[limits]
ir_drop_pct = 0.72             # the partition's share of 1.6% per rail at peak power (2% at 1.25 times)

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.25

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.19]

# Outline fixed at RTL freeze from 63% standard-cell utilization: 464,468 um2
# of cells at synthesis over the core less the six SRAMs and their 10 um
# halos (737,251 + 577,600 + 103,176 um2), plus the core margin.
[[goal]]
figure = "die_area_um2"
max = 1460000
