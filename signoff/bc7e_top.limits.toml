# bc7e_top: stream interfaces, input and collector SRAMs, feeder, registers
kind = "block"
kit = "asap7"
cells = 24000
related_clocks = [["core_clk", "cfg_clk"]]

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 3.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.9398
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.8797
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 0.850]
output_ns = [0.0, 0.850]

[[goal]]
figure = "cycles_per_block_x_lanes"
value = "bench_cycles_per_block * bench_lanes"
max = 48.0

# Outline at RTL freeze: two rows of four tiles with channels of at most 12 um, the keep-out at 35% of
# the width in the south row, and the spine of SRAMs between the rows, 695 x 400 um
[[goal]]
figure = "die_area_um2"
max = 278000.0
