kind = "block"
kit = "ihp-sg13g2"
cells = 48000                  # twice the 24,000-cell estimate of the top's own logic

[limits]
ir_drop_pct = 0.88             # the top's share of 1.6% per rail at peak power (2% at 1.25 times)

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 6.25

[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = ["clk"]
modes = ["func", "mbist"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.19]

[[timing.port]]
name = ["ring_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 22.0]
output_ns = [0.0, 22.0]

[[timing.port]]
name = ["rtr_*"]
modes = ["func", "mbist"]
output_ns = [0.0, 3.1]
load_ff = 25

# Scan ports carry no data outside shift, so they bind here ahead of the
# functional budgets and are held to the shift budget below.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]

[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 3.1]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_throughput_msps"
min = 1280

# Outline fixed at RTL freeze: four partitions at 63% standard-cell
# utilization, the arm and the channel, inside the chip floorplan's 7 mm2.
[[goal]]
figure = "die_area_um2"
max = 7000000
