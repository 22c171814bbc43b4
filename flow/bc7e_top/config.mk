# Songkhla-BC7E top

export DESIGN_NAME = bc7e_top
export DESIGN_NICKNAME = bc7e_top
export PLATFORM = asap7

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export TOP_FLOW_DIR
PROJECT_DIR := $(abspath $(TOP_FLOW_DIR)/../..)
export FLOW_SCRIPTS_DIR = $(PROJECT_DIR)/flow/scripts

# Tile views
# The tile is a hardened macro here. Its views are written from the placed tile, one corner a
# session, by flow/scripts/block_views.tcl.
export TILE_VIEWS ?= $(PROJECT_DIR)/build/bc7e_top/tile_views
SRAM_LEF = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS = $(SRAM_LEF) $(TILE_VIEWS)/bc7e_tile.lef

# The routed tile's GDS goes into the top's
export TILE_GDS ?= $(PROJECT_DIR)/build/bc7e_tile/results/asap7/bc7e_tile/base/6_final.gds
export ADDITIONAL_GDS = $(TILE_GDS)

# ---------------------------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------------------------

# Sources, with the tile left as a black box behind its Liberty view
TOP_MODULES = bc7e_pkg bc7e_top bc7e_reset_sync bc7e_reset_copy bc7e_clock_gate bc7e_sram_256x128 bc7e_regs \
              bc7e_stream_in bc7e_input_buffer bc7e_feeder bc7e_collector
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(foreach module,$(TOP_MODULES),$(PROJECT_DIR)/rtl/$(module).sv)

# Every module keeps its hierarchy, so that the copies of the core reset register stay apart.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Constraints
# The flow's own file reads the functional one with the test controls free.
export TOP_FUNC_SDC = $(PROJECT_DIR)/constraints/bc7e_top_func.sdc
export SDC_FILE = $(TOP_FLOW_DIR)/flow.sdc
export CHECK_SDC_FILES = $(SDC_FILE) $(TOP_FUNC_SDC) $(PROJECT_DIR)/constraints/bc7e_top_shift.sdc
export ABC_CLOCK_PERIOD_IN_PS = 939.8

# Cells and corners
# Flops and clock buffers take the first Vt named. The SRAM has only a typical view, which the
# SDC derates by the kit's corner spread. With no sign-off corner named, the flow takes both the
# slow and the fast factor at both corners.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_VIEWS)/bc7e_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_VIEWS)/bc7e_tile_fast.lib
export ADDITIONAL_LIBS = $(SRAM_LIB) $(TILE_VIEWS)/bc7e_tile_slow.lib
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc

# The platform assigns its own list after this file, so the list is set with override.
# DFFHQx4 has no scan twin and stays out of the netlist.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ---------------------------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------------------------

# Die from the tile side T, read from the tile's abstract
# The south row east of the keep-out fixes the width, 0.65 W >= 20 + g + 3T + 2c + m, with
# channels c = 12 um, a gap g = 6 um beside the keep-out and an edge margin m = 5 um. The height
# is two rows and the spine, 2 (m + T) + 124 um, where the spine holds the 84 um SRAMs and a
# 20 um routing strip along each row. T = 131.76 um gives 695 x 400 um. The core edges are the outer
# edges of the tile rows.
TILE_SIDE := $(shell awk '$$1 == "SIZE" {print $$2; exit}' $(TILE_VIEWS)/bc7e_tile.lef)
DIE_WIDTH := $(shell awk 'BEGIN {print 5 * int((20 + 6 + 3 * $(TILE_SIDE) + 2 * 12 + 5) / 0.65 / 5 + 0.999)}')
DIE_HEIGHT := $(shell awk 'BEGIN {print 5 * int((2 * (5 + $(TILE_SIDE)) + 124) / 5 + 0.999)}')
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = 5.022 5.13 $(shell awk 'BEGIN {print $(DIE_WIDTH) - 5.022, $(DIE_HEIGHT) - 5.13}')

# Macros, keep-out and pins are placed by query
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/pins.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# Scan
# The reset synchronizers keep their flops, which reset asynchronously and have no scan twin.
# The top's own chains are one for each clock, and the tiles' chains pass through the tiles.
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS_DIR)/scan_swap.tcl
export SCAN_FLOP = SDFHx1_ASAP7_75t_L
export SCAN_ENABLE_PORT = scan_en
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L
export SCAN_EXCLUDE = *u_core_reset_sync* *u_cfg_reset_sync*
export SCAN_CHAINS = {scan_in[8] scan_out[8] core_clk} {scan_in[9] scan_out[9] cfg_clk}
# With SCAN_REORDER = 1, each chain runs through its flops one clock leaf at a time after the tree
# (flow/scripts/scan_reorder.tcl), the leaves in a serpentine through strips SCAN_REORDER_STRIP_UM wide. Runs
# top 13, 14 and 22 used it; it is off, as in run top 21, until a whole sign-off run has shown it.
export SCAN_REORDER = 0
export SCAN_REORDER_STRIP_UM = 40

# Power grid
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl

# ---------------------------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------------------------

export PLACE_DENSITY = 0.55

# The spine is sparse, and global routing of the placed top used 5% of the tracks with no overflow,
# so placement is driven by timing alone.
export GPL_ROUTABILITY_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/post_global_place.tcl
export PRE_RESIZE_TCL = $(TOP_FLOW_DIR)/pre_resize.tcl

# Routing layers
# Signals stay on M2 to M7. Over the tiles only M6 and M7 are free, because the tile
# abstract obstructs M1 to M5.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/pre_global_route.tcl

# ---------------------------------------------------------------------------------------------
# Clock tree plan
# ---------------------------------------------------------------------------------------------

# The clock enters the north edge above the feeder column, drops down the channel between the
# north tiles to the spine centre, and runs along the spine as a trunk. Every tile clock pin is on
# the spine edge, next to the trunk, and the top's registers are balanced to the tiles' internal
# insertion delay. Every SRAM input needs 50 ps of hold (55 ps derated in the flow), so the SRAM clock pins
# are taken off the macro tree before the tree is built and hung on the register tree about
# 50 ps ahead of the registers that drive them. That saves most of the hold buffers, as long as
# the setup slack on the SRAM inputs covers the 50 ps.

export CTS_BUF_LIST = BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L

# Clock wire estimate for balancing and for the repair after the tree, per um (kohm, fF)
# Empty: the tree is balanced on the M5 estimate that it is built on (pre_cts.tcl), as in run top 11. That
# left run top 11's routed tree 130 ps early on the skid branch and 95 ps early on the feeder's north and south
# branches, whose gates sit behind long wires: sign-off's extraction of the routed top gave long clock nets
# 0.11 fF/um where the estimate gave 0.18. Fitted to sign-off's SS arrivals at the 4,107 clock pins of that
# database (make top-clock-fit), 0.012 and 0.11 put the mean errors of the core_clk branches within 37 ps of
# each other, rms 16 ps a pin after a common offset, where M5 put them 118 ps apart (rms 34 ps); cfg_clk then
# comes out 49 ps earlier against core_clk than that estimate says (CFG_CLOCK_ESTIMATE_LEAD_PS). Runs top 12
# to 14 balanced on the fitted values, and none of them reached detailed routing (runs/top_route_6.rst):
# balanced at SS alone, branches of buffers and branches of long wires part at FF.
export CLOCK_WIRE_RES =
export CLOCK_WIRE_CAP =
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE = $(SDC_FILE)
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export CLOCK_LEAF_LIMIT_UM = 15

# Balancing after the tree (balance_clock.tcl): clock gates to 12 ps and leaves to 20 ps of the register
# mean, by moving them to other taps within 60 um or behind repeater chains, or by delay buffers. A tap takes
# at most three moved cells a round and twelve loads in all.
export BALANCE_TOLERANCE_PS = 12
export BALANCE_LEAF_TOLERANCE_PS = 20
export BALANCE_CHAIN_PS = 15
export BALANCE_ROUNDS = 5
export BALANCE_TAP_LIMIT_UM = 60
export BALANCE_DELAY_BUFFER = BUFx4f_ASAP7_75t_L
export BALANCE_DELAY_PS = 30
export BALANCE_TAP_FANOUT = 12
export BALANCE_TAP_JOINS = 3
export BALANCE_REPEATER = BUFx8_ASAP7_75t_L
export BALANCE_HOP_UM = 70
export BALANCE_HOP_PS = 28
export SRAM_CLOCK_LEAD_PS = 50
export SRAM_CLOCK_AIM_EARLY_PS = 110
export SRAM_CLOCK_TOLERANCE_PS = 10
export SRAM_CLOCK_DELAY_PS = 25
export SRAM_CLOCK_TAP_LIMIT_UM = 60
export SRAM_CLOCK_BUFFER = BUFx4f_ASAP7_75t_L

# Tile trunk (tile_clock.tcl): a driver 20 um from each tile pin, pins within one delay buffer of each other,
# and the tiles' registers within 10 ps of the top's at SS. A tile's registers are clocked 228.5 ps after its
# pin at SS (mean of run "tile 8" on the flow's extraction, scripts/reports/clock_latency.tcl).
export TILE_CLOCK_TRUNK_BUFFER = BUFx24_ASAP7_75t_L
export TILE_CLOCK_PIN_BUFFER = BUFx12f_ASAP7_75t_L
export TILE_CLOCK_DELAY_BUFFER = BUFx4f_ASAP7_75t_L
export TILE_CLOCK_DELAY_PS = 17
export TILE_CLOCK_DELAY_LIMIT = 30
export TILE_CLOCK_STUB_UM = 20
export TILE_CLOCK_LATENCY_PS = 229
export TILE_CLOCK_TOLERANCE_PS = 10

export CFG_CLOCK_DELAY_BUFFER = BUFx2_ASAP7_75t_L
export CFG_CLOCK_BALANCE_PS = 10
export CFG_CLOCK_DELAY_LIMIT = 48
export CFG_CLOCK_LIMIT_PS = 900
# cfg_clk's lead over core_clk that the routed tree shows against the estimate; 49 with the fitted clock wire
# values above, 0 on the M5 estimate
export CFG_CLOCK_ESTIMATE_LEAD_PS = 0

# Repair margins, in ps
# Hold keeps 25 ps, because the routed top of run top 8 missed hold at FF by up to 56 ps on 991 endpoints
# after a repair to 10 ps at global route, most of them on SRAM data inputs whose wires detailed routing
# lengthened. That margin put hold buffers on 3,540 scan inputs of run top 13's tree, whose links within one
# clock leaf keep 15 to 25 ps of hold at FF unaided; run top 14 repaired to 10 ps with SRAM_HOLD_EXTRA_PS = 15
# (flow.sdc), and is not routed.
export HOLD_SLACK_MARGIN = 25
export SRAM_HOLD_EXTRA_PS = 0
# Where SCAN_HOLD_MARGIN_PS is set, the scan inputs of the top's own flops are repaired to it in the tree step,
# at global route and in the first ECO round, and every other endpoint to the margins above
# (flow/scripts/scan_hold_margin.tcl). With SCAN_REORDER = 1 as well and 10 ps, run top 22 took 7,001 hold
# buffers after the tree against 12,561 (runs/top_route_7.rst); it has no whole sign-off run, so the setting is
# empty, as in run top 21, and the flow repairs every endpoint to HOLD_SLACK_MARGIN.
export SCAN_HOLD_MARGIN_PS =
export SETUP_SLACK_MARGIN = 0

# Slew is repaired to 80% of the limit and capacitance to 90%, because routed wires took 44 pins of run
# top 8 up to 398 ps at SS against 320.
export SLEW_MARGIN = 20
export CAP_MARGIN = 10

# The repair_design of the top's placement and global route buffers wires longer than 80 um
# (flow/scripts/long_wires.tcl). At the tile inputs the slew of a long feeder net is its wire's own: in run top 18
# a BUFx5 drove 133 um of a bus wire along the spine, coupled to its neighbours over its whole length, at 316 ps
# to u_tile3/fb_data[56], where the placement estimate gave 148 ps, and the same net on two routes of one
# placement read 198 and 316 ps. A slew that grows with the square of the length is held down by shortening the
# wire, not by a stronger driver or a larger margin. On that run's placement, 80 um inserted 3,716 buffers on
# 3,204 nets and took the 99th percentile of the estimated slew at the 2,147 tile inputs from 253 to 106 ps; the
# worst setup slack of the placed top stayed at -25.1 ps, and at the fb_data inputs it went from +214 to +200 ps.
# 110 um inserted 1,919 buffers and left that percentile at 148 ps. repair_design warns that
# under 151 um the wires are slower than they need be (RSZ-0065): that figure is the platform's wire estimate,
# without the coupling of a bus. The ECO rounds do not buffer long wires: in run top 19 their long-wire buffers
# (BUFx2, chosen with no wire on the new nets, and moved up to 66 um off a tile by legalization) took a scan input
# path across the die to -127.7 ps of setup at SS, the worst of the run; the worst setup of the whole top on
# the first route's extraction had been -14.1 ps.
export MAX_WIRE_LENGTH_UM = 80

# ---------------------------------------------------------------------------------------------
# Routing and final report
# ---------------------------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the final report's drop analysis.
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/pre_final_report.tcl

# ---------------------------------------------------------------------------------------------
# Routed-database ECO (flow/scripts/eco.tcl)
# ---------------------------------------------------------------------------------------------

# Clock buffers and gates whose nets reach 60 ps at SS get a stronger cell, twice at most: sign-off's
# clock pin limit is 60 ps at TT, which reads about 10% below SS on this tree (run top 8: 64.2 ps at TT
# where SS read 70.9).
export ECO_EDITS_TCL = $(PROJECT_DIR)/flow/scripts/eco_clock_slew.tcl
export ECO_CLOCK_SLEW_PS = 60
export ECO_CLOCK_SLEW_ROUNDS = 2

# Hold misses left by repair_timing get a buffer on the hold path's own branch, on the first pin after the
# startpoint whose paths keep 40 ps of setup at SS (flow/scripts/eco_hold_mend.tcl), two rounds at most.
# repair_timing left 22 endpoints at -3.5 ps at FF in the first ECO of run top 8 (RSZ-0064), at the
# stream output registers, whose D pins also take m_axis_tready's setup-critical paths.
export ECO_HOLD_ROUNDS = 2
export ECO_HOLD_BUFFER = BUFx2_ASAP7_75t_L
export ECO_HOLD_SETUP_PS = 40
# The ECO's router runs again after a pin without an access point, up to this many tries in all
export ECO_ROUTE_TRIES = 4
# Where the ECO routes its changes (the slew round), every signal net is routed again on its global route
export ECO_ROUTE_FRESH = 1

# Buffers that drive a pin over the slew or capacitance limit after repair_design get a stronger cell,
# three steps at most (flow/scripts/eco_drive.tcl). After the first ECO of run top 8, repair_design left
# 47 pins over 320 ps at SS, the worst at 449 ps, behind BUFx2 and BUFx6f buffers on long top-level nets.
export ECO_DRIVE_ROUNDS = 3
# The rounds repair slew to 80% of the limit, as the flow's repair_design does (SLEW_MARGIN), on the first route's
# extraction, because the ECO's placement is routed again from the start: in run top 15 that route took 6 nets
# that the first route had left under the limit up to 364.9 ps, and the slew round's own route of them then
# stalled at 62 violations.
export ECO_DRIVE_SLEW_PS = 256

# Margins of the ECO's repair, in ps, above the flow's: after the second ECO round of run top 8, sign-off read
# 43 ps less setup and 11 ps less hold than the ECO session had left, on paths through its new cells.
export ECO_SETUP_MARGIN_PS = 45
export ECO_HOLD_MARGIN_PS = 20

# The ECO rounds check hold at the SRAM inputs with sign-off's SS factor, 1.55, at both corners. The flow's SDC
# raises those checks by 1.10 only, since it times both corners at once and 1.55 at FF would add buffers that
# sign-off's FF check does not ask for, while sign-off at SS raises them by 1.55: with the SRAM's flat 50 ps of
# hold, 22.5 ps more. On run top 20's first route, in one session a corner on sign-off's extraction (not a
# sign-off run), 70 of the 828 SRAM inputs missed hold at SS with 1.55 (worst -26.8 ps, result SRAM write data),
# and the ECO's 20 ps margin at 1.10 alone would leave them at -2.5 ps or more. On the ECO's placement with
# placement estimates, 30 SRAM inputs had under 45 ps of hold at FF, which is what 1.55 there costs in buffers.
export ECO_HOLD_CHECK_DERATES = */fakeram_256x128 1.55
