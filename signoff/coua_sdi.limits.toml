# Coua-SDI subsystem top: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 28000                  # the hub, twice the planned 14,000

[limits]
ir_drop_pct = 1.0              # the top's share of 3% per rail

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = "clk_video"
modes = ["func"]
period_ns = 6.734
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_ahb"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = ["io_*"]
modes = ["func"]
input_ns = [0.0, 2.7]
output_ns = [0.0, 2.7]

[[timing.port]]
name = ["xp_*", "xb_*"]
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]

[[timing.port]]
name = ["aud_*", "house_*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[goal]]
figure = "bench_port_gbps"     # the workload's lowest sustained video rate
min = 2.97

[[goal]]
figure = "die_area_um2"        # four partitions, the 960-um hub region and 20-um channels, 5082 x 1200 um
max = 6100000
