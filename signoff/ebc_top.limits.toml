# Hawarden-EBC top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 26000                  # twice the top's own estimate of 13,000 cells

[limits]
ir_drop_pct = 0.6              # the top's share of 1.6% (2% at 1.25 times the workload's power)

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = ["shift_clk*"]
modes = ["shift"]
period_ns = 34.72              # four 28.8 MHz phases derived from core_clk

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist", "shift"]
period_ns = 8.68               # 115.2 MHz

[[timing.clock]]
name = ["cfg_clk"]
modes = ["func", "bist", "shift"]
period_ns = 17.36              # core_clk divided by two, synchronous

[[timing.clock]]
name = ["tck"]
modes = ["func", "bist", "shift"]
period_ns = 100.0              # 10 MHz, asynchronous

[[timing.clock]]
name = ["*"]
modes = ["func", "bist", "shift"]
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func", "bist", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["tms", "tdi", "tdo*", "trst_n"]
modes = ["func", "bist", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["vox_*"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

[[timing.port]]
name = ["blk_*"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["dma_*"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]

[[timing.port]]
name = ["axi_*"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 7.8]
output_ns = [0.0, 7.8]

[[timing.port]]
name = ["*"]
modes = ["func", "bist", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_frame_cycles"
max = 4199                     # a 4,000-voxel frame, drain included, in under 4,200 cycles

[[goal]]
figure = "bench_latency_cycles"
max = 12                       # voxel to blocked bit without bank conflicts

[[goal]]
figure = "bench_bist_cycles"
max = 10000                    # march BIST on all 20 SRAMs

[[goal]]
figure = "die_area_um2"
max = 10470000                 # the outline frozen with the RTL, 3,923.04 x 2,668.68 um (four partitions, spine and channel)
