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

# Planted faults of the project's own checks
# Each build damages a copy of the routed tile's results (tests/faults), and the command is the check as
# make tile-reports, reset-x or scan-shift runs it. They run only at a release, where each command runs
# without and with its fault: the scan shift simulation takes about 9 minutes a run, each other check under 5.
[[fault]]
name = "port_off_edge"
build = "FAULT_DB=$results/6_final.odb FAULT_PORT=rs_valid openroad -no_init -no_splash -threads 1 -exit tests/faults/move_port.tcl"
command = "make -C $FLOW_HOME --no-print-directory DESIGN_CONFIG=$PWD/flow/bc7e_tile/config.mk WORK_HOME=$PWD/build/bc7e_tile run RUN_SCRIPT=$PWD/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_final CHECK_DB=$PWD/$results/6_final.odb"
says = "1 off the south edge rs_valid"
needs = ["$results/6_final.odb", "$results/2_1_floorplan.odb"]
release = true

[[fault]]
name = "steering_overload"
build = "FAULT_DB=$results/6_final.odb FAULT_REGISTER='u_sequencer/palette_source[0]$_DFF_P_' FAULT_LOADS=30 openroad -no_init -no_splash -threads 1 -exit tests/faults/add_loads.tcl"
command = "mkdir -p build/reports && REPORT_DB=$results/6_final.odb REPORT_FILE=build/reports/bc7e_tile_fanout.rpt openroad -no_init -no_splash -threads 1 -exit scripts/reports/fanout.tcl"
says = "registers drive more than 24 loads"
needs = ["$results/6_final.odb"]
release = true

# The stage figure is a data path delay, which the period does not change, and the script refuses any
# core_clk but 939.8 ps. The late derate of the copied SDC makes every stage slower instead.
[[fault]]
name = "refit_stage_slow"
build = "tclsh tests/faults/derate_sdc.tcl constraints/bc7e_tile_func.sdc 1.20"
command = "mkdir -p build/reports && REPORT_DB=$results/6_final.odb REPORT_SPEF=$results/6_final.spef REPORT_SDC=constraints/bc7e_tile_func.sdc REPORT_FILE=build/reports/bc7e_tile_stage_balance.rpt openroad -no_init -no_splash -threads 1 -exit scripts/reports/stage_balance.tcl"
says = "of 10 stages outside 516.9 to 892.8 ps"
needs = ["$results/6_final.odb", "$results/6_final.spef"]
release = true

[[fault]]
name = "slvt_over_limit"
build = "FAULT_DB=$results/6_final.odb FAULT_SLVT_PCT=40 openroad -no_init -no_splash -threads 1 -exit tests/faults/swap_slvt.tcl"
command = "SLVT_DB=$results/6_final.odb SLVT_LIMIT_PCT=32 openroad -no_init -no_splash -threads 1 -exit flow/scripts/slvt_share.tcl"
says = "SLVT 40.0% is over the limit of 32%"
needs = ["$results/6_final.odb"]
release = true

[[fault]]
name = "scan_link_broken"
build = "python3 tests/faults/break_scan_link.py $results/6_final.v build/bc7e_tile/reports/asap7/bc7e_tile/base/scan_chains.txt 'scan_in[0]'"
command = "tclsh scripts/scan_shift/scan_shift.tcl -level bc7e_tile -netlist $results/6_final.v -chains build/bc7e_tile/reports/asap7/bc7e_tile/base/scan_chains.txt -work build/sim/scan_tile"
says = "FAIL chain 0: scan_out[0] never repeats scan_in[0]"
needs = ["$results/6_final.v"]
release = true

[[fault]]
name = "reset_cut"
build = "python3 tests/faults/cut_reset.py $results/6_final.v 'u_best/rs_valid$_SDFFE_PN0P_' rst_n"
command = "tclsh scripts/reset_x/reset_x.tcl -level bc7e_tile -netlist $results/6_final.v -work build/sim/reset_tile"
says = "FAIL rs_valid is x in core_clk cycle 16"
needs = ["$results/6_final.v"]
release = true
