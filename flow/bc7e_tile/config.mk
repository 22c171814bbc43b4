# Tile flow settings

# Design
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export PROJECT_ROOT
export TILE_FLOW_DIR = $(PROJECT_ROOT)/flow/bc7e_tile
export FLOW_SCRIPTS_DIR = $(PROJECT_ROOT)/flow/scripts

export PLATFORM = asap7
export DESIGN_NAME = bc7e_tile
export DESIGN_NICKNAME = bc7e_tile

# Slang elaborates only the tile's hierarchy out of all the RTL files.
TILE_MODULES = bc7e_pkg bc7e_clock_gate bc7e_quantize bc7e_expand bc7e_span bc7e_palette \
               bc7e_recip_table bc7e_endpoints bc7e_refit bc7e_pack bc7e_tile_in bc7e_sequencer \
               bc7e_lane bc7e_lsq_acc bc7e_err_acc bc7e_best bc7e_tile
export VERILOG_FILES = $(foreach module,$(TILE_MODULES),$(PROJECT_ROOT)/rtl/$(module).sv)

# Constraints
export SDC_FILE = $(TILE_FLOW_DIR)/flow.sdc
export CHECK_SDC_FILES = $(SDC_FILE) $(PROJECT_ROOT)/constraints/bc7e_tile_func.sdc \
                         $(PROJECT_ROOT)/constraints/bc7e_tile_shift.sdc
export ABC_CLOCK_PERIOD_IN_PS = 939.8

# Libraries and corners
# LVT comes first, so flops, clock buffers and ties are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# The platform assigns its own list after this file, so the list is set with override.
# DFFHQx4 has no scan twin and stays out of the netlist.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# No Booth recoding: the refit multiplies by slices of 3 to 6 bits, where recoding only adds cells. Without it
# sign-off counts 69,424 cells instead of 77,220, and the placed tile's worst setup slack at SS is -4.7 ps
# instead of -14.9 ps.
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# The reciprocal table is a 256 x 17 ROM, which synthesis maps to logic.
export SYNTH_MEMORY_MAX_BITS = 4352

# Floorplan
export TILE_UTILIZATION = 60
export TILE_CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(TILE_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS_DIR)/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export TILE_PIN_LAYER = M5

# Scan
export SCAN_FLOP = SDFHx1_ASAP7_75t_L
export SCAN_ENABLE_PORT = scan_en
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L
export SCAN_CHAINS = {scan_in[0] scan_out[0] core_clk} {scan_in[1] scan_out[1] core_clk}

# Power grid
export PDN_TCL = $(TILE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TILE_FLOW_DIR)/pins.tcl

# Placement
export PLACE_DENSITY = 0.68
export POST_GLOBAL_PLACE_TCL = $(TILE_FLOW_DIR)/post_global_place.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS_DIR)/check_placed.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS_DIR)/supplies.tcl

# Reports
export SLVT_LIMIT_PCT = 32

# Clock tree
# The tree is built by the stock builder on LVT buffers, sized for M5 wires (pre_cts.tcl). Timing repair on the
# built tree runs in post_cts.tcl after the SDC is read again, so that port budgets follow the tree.
export CTS_BUF_LIST = BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
export PRE_CTS_TCL = $(FLOW_SCRIPTS_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE = $(SDC_FILE)
export POST_CTS_TCL = $(FLOW_SCRIPTS_DIR)/post_cts.tcl
export CLOCK_LEAF_LIMIT_UM = 15

# Repair margins, in ps
# Flat timing reads hold inside a hardened block 4 to 6 ps worse than the block alone, so the tile keeps 15 ps.
# Setup keeps 15 ps for the loss from global to detailed route, which left one refit path 18.5 ps short.
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 15

# Slew is repaired to 85% of the limit, because routed wires added up to 14 ps over it at SS.
export SLEW_MARGIN = 15
