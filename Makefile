# Songkhla-BC7E build

SHELL := /bin/bash
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PYTHON ?= python3
SIGNOFF_OUT = build/signoff

# Sources whose content is unchanged get back their last date, so that a checkout redoes no stage
# (scripts/keep_dates.py). To redo a stage, delete its result.
ifeq ($(MAKELEVEL),0)
$(info $(shell $(PYTHON) $(ROOT)/scripts/keep_dates.py $(ROOT)))
endif

.PHONY: all model vectors bench mutants coverage equivalence ci ci-function ci-mutants ci-layout-side ci-layout scan-shift reset-x reports tile-reports top-reports flat-timing handoff signoff signoff-tile signoff-top clean

all: ci

# Reference model and vectors
model:
	$(PYTHON) model/selftest.py

vectors:
	$(PYTHON) model/gen_vectors.py

# Testbench on the RTL, for both levels
bench:
	signoff run signoff/bc7e_tile.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench_tile
	signoff run signoff/bc7e_top.toml --only lock,design,bench --out $(SIGNOFF_OUT)/bench_top

# The mutant check's two proof sessions of the whole top (Yosys on proof.json and spread.json) start at once
# whatever -j is, and take about 20 GB each; more jobs only run the bench builds and mutant runs beside them.
MUTANT_CPUS ?= 0-14
MUTANT_JOBS ?= 5
mutants:
	taskset -c $(MUTANT_CPUS) signoff run signoff/bc7e_top.toml --only mutants -j $(MUTANT_JOBS) --out $(SIGNOFF_OUT)/mutants_top

coverage:
	signoff run signoff/bc7e_top.toml --only coverage --out $(SIGNOFF_OUT)/coverage_top

# Equivalence proofs of mutant survivors (tests/equivalence/README.rst)
EQUIVALENCE_MUTANTS ?= tile-23 top-18
EQUIVALENCE_CPUS ?= 0-14
equivalence:
	mkdir -p build/equivalence
	for mutant in $(EQUIVALENCE_MUTANTS); do \
	    MUTANT=$$mutant taskset -c $(EQUIVALENCE_CPUS) yosys -m slang -q -l build/equivalence/$$mutant.log \
	        -c tests/equivalence/equivalence.tcl \
	        || { echo "EQUIVALENCE FAIL $$mutant: see build/equivalence/$$mutant.log"; exit 1; }; \
	done

include flow/bc7e_tile/Makefile.inc
include flow/bc7e_top/Makefile.inc

# Continuous integration
# Three streams run side by side: the model, the benches and coverage, and the mutants share cores 0 to 6, and
# the flows of both levels through placement with their checks and early sign-off take cores 7 to 14. The
# mutants' two proof sessions take about 40 GB together in their first quarter hour, and the other streams up
# to 4 GB beside them. Each target's output is printed whole when it ends (--output-sync).
CI_FUNCTION_CPUS = 0-6
CI_LAYOUT_CPUS = 7-14
ci:
	$(MAKE) -j 3 --output-sync=target ci-function ci-mutants ci-layout-side

ci-function:
	taskset -c $(CI_FUNCTION_CPUS) $(MAKE) model bench coverage

ci-mutants:
	$(MAKE) mutants MUTANT_CPUS=$(CI_FUNCTION_CPUS)

ci-layout-side:
	$(MAKE) ci-layout TILE_CPUS=$(CI_LAYOUT_CPUS) TOP_EARLY_CPUS=$(CI_LAYOUT_CPUS) TOP_CPUS=$(CI_LAYOUT_CPUS) \
	    EARLY_CPUS=$(CI_LAYOUT_CPUS)

# The levels run one after the other, because the top's tile views come from the tile's work folder.
EARLY_CPUS ?= 0-14
ci-layout:
	$(MAKE) tile-checks
	$(MAKE) top-checks
	taskset -c $(EARLY_CPUS) signoff run signoff/bc7e_tile.toml --early $(TILE_RESULTS)/3_place.odb --out $(SIGNOFF_OUT)/early_tile
	taskset -c $(EARLY_CPUS) signoff run signoff/bc7e_top.toml -D results=$(TOP_RESULTS) --early $(TOP_RESULTS)/3_place.odb --out $(SIGNOFF_OUT)/early_top

# Project reports on the routed databases: fanout, refit stage balance, SLVT share, floorplan and wires
# Run with make -k, so that one miss does not stop the others.
REPORTS = build/reports
REPORT_CPUS ?= 2
REPORT_OPENROAD = taskset -c $(REPORT_CPUS) openroad -no_init -no_splash -threads 1

reports: tile-reports top-reports

tile-reports:
	mkdir -p $(REPORTS)
	REPORT_DB=$(TILE_RESULTS)/6_final.odb REPORT_FILE=$(REPORTS)/bc7e_tile_fanout.rpt \
	    $(REPORT_OPENROAD) -exit scripts/reports/fanout.tcl
	REPORT_DB=$(TILE_RESULTS)/6_final.odb REPORT_SPEF=$(TILE_RESULTS)/6_final.spef \
	    REPORT_SDC=constraints/bc7e_tile_func.sdc REPORT_FILE=$(REPORTS)/bc7e_tile_stage_balance.rpt \
	    $(REPORT_OPENROAD) -exit scripts/reports/stage_balance.tcl
	set -o pipefail; SLVT_DB=$(TILE_RESULTS)/6_final.odb SLVT_LIMIT_PCT=32 \
	    $(REPORT_OPENROAD) -exit flow/scripts/slvt_share.tcl | tee $(REPORTS)/bc7e_tile_slvt_share.rpt
	$(TILE_ORFS) run RUN_SCRIPT=$(TILE_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_final \
	    CHECK_DB=$(TILE_RESULTS)/6_final.odb

top-reports:
	mkdir -p $(REPORTS)
	REPORT_DB=$(TOP_FINAL_RESULTS)/6_final.odb REPORT_FILE=$(REPORTS)/bc7e_top_fanout.rpt \
	    $(REPORT_OPENROAD) -exit scripts/reports/fanout.tcl
	REPORT_DB=$(TOP_FINAL_RESULTS)/6_final.odb REPORT_FILE=$(REPORTS)/bc7e_top_routed_layout.rpt \
	    $(REPORT_OPENROAD) -exit scripts/reports/routed_layout.tcl
	set -o pipefail; SLVT_DB=$(TOP_FINAL_RESULTS)/6_final.odb SLVT_LIMIT_PCT=32 \
	    $(REPORT_OPENROAD) -exit flow/scripts/slvt_share.tcl | tee $(REPORTS)/bc7e_top_slvt_share.rpt
	set -o pipefail; $(REPORT_OPENROAD) -python scripts/check_floorplan_top.py $(TOP_FINAL_RESULTS)/6_final.odb \
	    flow/bc7e_top/config.mk | tee $(REPORTS)/bc7e_top_floorplan.rpt

# Netlist simulations: scan shift through every chain, no unknown control output after reset
# The top's scan run takes over an hour and about 9 GB, so it runs in make signoff and not in CI.
SIM_WORK = $(ROOT)/build/sim
SIM_CPUS ?= 0-1
SIM_RUN = taskset -c $(SIM_CPUS) tclsh
TILE_NETLIST ?= $(TILE_RESULTS)/6_final.v
TOP_NETLIST ?= $(TOP_FINAL_RESULTS)/6_final.v
TILE_CHAINS = $(TILE_WORK)/reports/asap7/bc7e_tile/base/scan_chains.txt
TOP_CHAINS = $(TOP_FINAL_WORK)/reports/asap7/bc7e_top/base/scan_chains.txt

scan-shift:
	$(SIM_RUN) $(ROOT)/scripts/scan_shift/scan_shift.tcl -level bc7e_tile -netlist $(TILE_NETLIST) \
	    -chains $(TILE_CHAINS) -work $(SIM_WORK)/scan_tile
	$(SIM_RUN) $(ROOT)/scripts/scan_shift/scan_shift.tcl -level bc7e_top -netlist $(TOP_NETLIST) \
	    -chains $(TOP_CHAINS) -tile_netlist $(TILE_NETLIST) -tile_chains $(TILE_CHAINS) -work $(SIM_WORK)/scan_top

reset-x:
	$(SIM_RUN) $(ROOT)/scripts/reset_x/reset_x.tcl -level bc7e_tile -netlist $(TILE_NETLIST) \
	    -work $(SIM_WORK)/reset_tile
	$(SIM_RUN) $(ROOT)/scripts/reset_x/reset_x.tcl -level bc7e_top -netlist $(TOP_NETLIST) \
	    -tile_netlist $(TILE_NETLIST) -work $(SIM_WORK)/reset_top

# Flat timing of the routed top with every tile flat, at SS and FF in both modes
# It takes sign-off's own extraction of each level at each corner, so that it differs from the view-based
# top only by the views. FLAT_ARGS=-report_only keeps make going after a miss.
FLAT_CPUS ?= 3
FLAT_TOP_SPEF ?= $(SIGNOFF_OUT)/bc7e_top/parasitics/CORNER.spef
FLAT_TILE_SPEF ?= $(SIGNOFF_OUT)/bc7e_tile/parasitics/CORNER.spef
flat-timing:
	taskset -c $(FLAT_CPUS) tclsh scripts/flat_timing/run.tcl \
	    -top_netlist $(TOP_FINAL_RESULTS)/6_final.v -top_spef $(FLAT_TOP_SPEF) \
	    -tile_netlist $(TILE_RESULTS)/6_final.v -tile_spef $(FLAT_TILE_SPEF) \
	    -out build/flat_timing/final $(FLAT_ARGS)

# Hand-off views of both levels in build/handoff
handoff: tile-handoff
	$(MAKE) TILE_VIEW_STAGE=final top-handoff

# Sign-off build, outside CI
# Every level is rebuilt to GDS, the top on the routed tile's views, and signed off with the project's own
# reports. The top is placed while the tile is routed, and laid out while the tile is signed off on the
# other cores. Each level's sign-off goes to build/signoff/NAME, where the top's levels check finds the tile's run.
SIGNOFF_TILE_CPUS ?= 0-6
.PHONY: top-layout

signoff:
	$(MAKE) -j 2 tile-final top-place
	$(MAKE) -j 2 signoff-tile top-layout
	$(MAKE) signoff-top

signoff-tile: tile-final
	-taskset -c $(SIGNOFF_TILE_CPUS) signoff run signoff/bc7e_tile.toml -j 3

top-layout:
	$(MAKE) TILE_VIEW_STAGE=final top-final-eco top-feed-points

# Two jobs at most: with more, the kernel stopped the top's run for lack of memory on a 47 GB machine
# (runs/signoff.rst, run top 11 after its slew round).
signoff-top: signoff-tile top-layout
	-signoff run signoff/bc7e_top.toml -j 2
	$(MAKE) -k reports flat-timing reset-x scan-shift FLAT_ARGS=-report_only

clean:
	rm -rf build/*
