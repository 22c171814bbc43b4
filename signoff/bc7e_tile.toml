# bc7e_tile sign-off configuration
include = "signoff/bc7e_tile.limits.toml"
design = "designs/bc7e_tile.json"

[[mode]]
name = "func"
sdc = ["constraints/bc7e_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bc7e_tile_shift.sdc"]

# A run on a copy of the results takes -D results=FOLDER.
[vars]
results = "build/bc7e_tile/results/asap7/bc7e_tile/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# The tile is tested inside the top's bench, which needs the SRAM model.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# Boundary budget: the top owns 75% of the period on every tile port, so the tile's ports carry 75% as
# their outside delay. In shift the same share of the 10 ns period applies. The top holds every tile input
# for 60 ps, because it repairs hold once on the shared feeder bus.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.06, 0.7048]
output_ns = [0.0, 0.7048]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.06, 7.5]
output_ns = [0.0, 7.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# The tile has no reset synchronizer for test_mode to bypass. The port stands for the test interface that
# every level shares, and the top drives it.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the tile has no synchronizer or test logic that test_mode selects; the port keeps the test interface alike at every level"
