# bc7e_tile: the tile partition, hardened once and placed eight times
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9398
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: square tile at 60% starting utilization, 131.76 um a side
[[goal]]
figure = "die_area_um2"
max = 17361.0
