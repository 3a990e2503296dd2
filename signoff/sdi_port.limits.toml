# Coua-SDI port partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 34000                  # twice the planned 17,000

[limits]
ir_drop_pct = 2.0              # the partition's share of 3% per rail, its TopMetal1 run included

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk_video"
modes = ["func"]
period_ns = 6.734
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_ahb"               # a virtual clock for the AHB feedthrough, if the SDC has one
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.2]
optional = true

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[goal]]
figure = "die_area_um2"        # the outline at 52% utilization, 1010 x 1150 um
max = 1162000
