kind = "block"
kit = "ihp-sg13g2"
cells = 62000                          # ceiling, twice the planned 31,000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 7.5                     # clock-domain crossings and asynchronous inputs

# CORE CLOCK, 133 MHZ SPEED GRADE
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# AXI4-LITE CLOCK
[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 16.666
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "aclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.5]

# PORT BUDGETS
[[timing.port]]
name = ["cur_*", "ref_*", "wb_*"]      # frame-store DMA streams
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["rgb_*"]
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 7.5]
output_ns = [0.0, 7.5]

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_tile_cycles"
max = 128

[[goal]]
figure = "bench_tile_latency"
max = 300

# OUTLINE
# No larger than the area that release 1.1 holds on the chip.
[[goal]]
figure = "die_area_um2"
max = 3460000

# POWER
# Release 1.1's energy per tile: 66.135 mW at 8.333 ns is 73.48 mW at 7.5 ns.
[[goal]]
figure = "power_mw"
max = 73.4
