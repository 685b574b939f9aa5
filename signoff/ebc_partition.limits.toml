# Hawarden-EBC partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 35000                  # twice the estimate of 17,500 cells

[limits]
ir_drop_pct = 1.0              # the partition's share of 1.6% (2% at 1.25 times the workload's power)

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["shift_clk"]
modes = ["shift"]
period_ns = 34.72              # 28.8 MHz shift clock at the partition's clk port

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 8.68               # 115.2 MHz

[[timing.clock]]
name = ["*"]
modes = ["func", "bist", "shift"]
uncertainty_ns = [0.05, 0.26]

[[goal]]
figure = "die_area_um2"
max = 2356000                  # the outline frozen with the RTL, 1,941.60 x 1,213.38 um (1.6:1 at 52% of the placed estimate)
