# Songkhla-BC7E build

SHELL := /bin/bash
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PYTHON ?= python3
SIGNOFF_OUT = build/signoff
# Each build stage's start, end, elapsed time and exit status go to build/stage_times.tsv (scripts/timed).
STAGE = $(ROOT)/scripts/timed $(ROOT)/build/stage_times.tsv

# Sources whose content is unchanged get back their last date, so that a checkout redoes no stage
# (scripts/keep_dates.py). To redo a stage, delete its result.
ifeq ($(MAKELEVEL),0)
$(info $(shell $(PYTHON) $(ROOT)/scripts/keep_dates.py $(ROOT)))
endif

.PHONY: all model stamp-test vectors bench mutants coverage equivalence ci ci-function ci-mutants ci-layout-side ci-layout scan-shift reset-x scan-shift-tile scan-shift-top reset-x-tile reset-x-top reports tile-reports top-reports tile-fanout tile-stage-balance tile-slvt tile-floorplan-check top-fanout top-routed-wires top-slvt top-floorplan-check flat-timing handoff handoff-check handoff-check-test signoff signoff-tile signoff-top clean

all: ci

# Reference model and vectors
model:
	$(PYTHON) model/selftest.py

vectors:
	$(PYTHON) model/gen_vectors.py

# The sign-off stamp's own test, on a small project in a temporary folder
stamp-test:
	$(PYTHON) scripts/test_signoff_stamp.py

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
	    MUTANT=$$mutant taskset -c $(EQUIVALENCE_CPUS) yosys -q -l build/equivalence/$$mutant.log \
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
	taskset -c $(CI_FUNCTION_CPUS) $(MAKE) model stamp-test bench coverage

# The mutant runs and the survivors' proofs start only when the longer proof session ends (13 minutes in), and
# took 11 minutes after it at -j 5 (runs/ci.rst); by then the function stream has long ended, so they take
# all seven of its cores.
ci-mutants:
	$(MAKE) mutants MUTANT_CPUS=$(CI_FUNCTION_CPUS) MUTANT_JOBS=7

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

TILE_SLVT_LIMIT_PCT ?= 32

# Each check is a target of its own, so that under make -k a failed one does not skip the next.
tile-reports: tile-fanout tile-stage-balance tile-slvt tile-floorplan-check

tile-slvt:
	mkdir -p $(REPORTS)
	set -o pipefail; $(STAGE) tile-slvt env SLVT_DB=$(TILE_RESULTS)/6_final.odb SLVT_LIMIT_PCT=$(TILE_SLVT_LIMIT_PCT) \
	    $(REPORT_OPENROAD) -exit flow/scripts/slvt_share.tcl | tee $(REPORTS)/bc7e_tile_slvt_share.rpt

tile-floorplan-check:
	$(STAGE) tile-floorplan-check $(TILE_ORFS) run RUN_SCRIPT=$(TILE_ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_final \
	    CHECK_DB=$(TILE_RESULTS)/6_final.odb

tile-fanout:
	mkdir -p $(REPORTS)
	$(STAGE) tile-fanout env REPORT_DB=$(TILE_RESULTS)/6_final.odb REPORT_FILE=$(REPORTS)/bc7e_tile_fanout.rpt \
	    $(REPORT_OPENROAD) -exit scripts/reports/fanout.tcl

tile-stage-balance:
	mkdir -p $(REPORTS)
	$(STAGE) tile-stage-balance env REPORT_DB=$(TILE_RESULTS)/6_final.odb REPORT_SPEF=$(TILE_RESULTS)/6_final.spef \
	    REPORT_SDC=constraints/bc7e_tile_func.sdc REPORT_FILE=$(REPORTS)/bc7e_tile_stage_balance.rpt \
	    $(REPORT_OPENROAD) -exit scripts/reports/stage_balance.tcl

top-reports: top-fanout top-routed-wires top-slvt top-floorplan-check

top-routed-wires:
	mkdir -p $(REPORTS)
	$(STAGE) top-routed-wires env REPORT_DB=$(TOP_FINAL_RESULTS)/6_final.odb REPORT_FILE=$(REPORTS)/bc7e_top_routed_layout.rpt \
	    $(REPORT_OPENROAD) -exit scripts/reports/routed_layout.tcl

top-slvt:
	mkdir -p $(REPORTS)
	set -o pipefail; $(STAGE) top-slvt env SLVT_DB=$(TOP_FINAL_RESULTS)/6_final.odb SLVT_LIMIT_PCT=32 \
	    $(REPORT_OPENROAD) -exit flow/scripts/slvt_share.tcl | tee $(REPORTS)/bc7e_top_slvt_share.rpt

top-floorplan-check:
	mkdir -p $(REPORTS)
	set -o pipefail; $(STAGE) top-floorplan-check $(REPORT_OPENROAD) -python scripts/check_floorplan_top.py $(TOP_FINAL_RESULTS)/6_final.odb \
	    flow/bc7e_top/config.mk | tee $(REPORTS)/bc7e_top_floorplan.rpt

top-fanout:
	mkdir -p $(REPORTS)
	$(STAGE) top-fanout env REPORT_DB=$(TOP_FINAL_RESULTS)/6_final.odb REPORT_FILE=$(REPORTS)/bc7e_top_fanout.rpt \
	    $(REPORT_OPENROAD) -exit scripts/reports/fanout.tcl

# Netlist simulations: scan shift through every chain, no unknown control output after reset
# The top's scan run takes over an hour and about 9 GB, so it runs in make signoff and not in CI.
SIM_WORK = $(ROOT)/build/sim
SIM_CPUS ?= 0-1
SIM_RUN = taskset -c $(SIM_CPUS) tclsh
TILE_NETLIST ?= $(TILE_RESULTS)/6_final.v
TOP_NETLIST ?= $(TOP_FINAL_RESULTS)/6_final.v
TILE_CHAINS = $(TILE_WORK)/reports/asap7/bc7e_tile/base/scan_chains.txt
TOP_CHAINS = $(TOP_FINAL_WORK)/reports/asap7/bc7e_top/base/scan_chains.txt

scan-shift: scan-shift-tile scan-shift-top
reset-x: reset-x-tile reset-x-top

scan-shift-tile:
	$(STAGE) scan-shift-tile $(SIM_RUN) $(ROOT)/scripts/scan_shift/scan_shift.tcl -level bc7e_tile -netlist $(TILE_NETLIST) \
	    -chains $(TILE_CHAINS) -work $(SIM_WORK)/scan_tile

scan-shift-top:
	$(STAGE) scan-shift-top $(SIM_RUN) $(ROOT)/scripts/scan_shift/scan_shift.tcl -level bc7e_top -netlist $(TOP_NETLIST) \
	    -chains $(TOP_CHAINS) -tile_netlist $(TILE_NETLIST) -tile_chains $(TILE_CHAINS) -work $(SIM_WORK)/scan_top

reset-x-tile:
	$(STAGE) reset-x-tile $(SIM_RUN) $(ROOT)/scripts/reset_x/reset_x.tcl -level bc7e_tile -netlist $(TILE_NETLIST) \
	    -work $(SIM_WORK)/reset_tile

reset-x-top:
	$(STAGE) reset-x-top $(SIM_RUN) $(ROOT)/scripts/reset_x/reset_x.tcl -level bc7e_top -netlist $(TOP_NETLIST) \
	    -tile_netlist $(TILE_NETLIST) -work $(SIM_WORK)/reset_top

# Flat timing of the routed top with every tile flat, at SS and FF in both modes
# It takes sign-off's own extraction of each level at each corner, so that it differs from the view-based
# top only by the views. FLAT_ARGS=-report_only keeps make going after a miss.
FLAT_CPUS ?= 3
FLAT_TOP_SPEF ?= $(SIGNOFF_OUT)/bc7e_top/parasitics/CORNER.spef
FLAT_TILE_SPEF ?= $(SIGNOFF_OUT)/bc7e_tile/parasitics/CORNER.spef
flat-timing:
	$(STAGE) flat-timing taskset -c $(FLAT_CPUS) tclsh scripts/flat_timing/run.tcl \
	    -top_netlist $(TOP_FINAL_RESULTS)/6_final.v -top_spef $(FLAT_TOP_SPEF) \
	    -tile_netlist $(TILE_RESULTS)/6_final.v -tile_spef $(FLAT_TILE_SPEF) \
	    -out build/flat_timing/final $(FLAT_ARGS)

# Hand-off views of both levels in build/handoff
# The targets read the databases and sign-off runs as they stand and build no flow stage (flow/*/Makefile.inc).
HANDOFF_CPUS ?= 4
HANDOFF_OPENROAD = taskset -c $(HANDOFF_CPUS) openroad -no_init -no_splash -threads 1
handoff: tile-handoff top-handoff

# Read every view back as integration would: LEF and Liberty in OpenROAD, GDS in KLayout
# Each sample port names the clock pin whose clock-to-output arc, or setup and hold arcs, the view must give it.
TILE_HANDOFF_SAMPLE = fb_done:core_clk rs_valid:core_clk rs_data[0]:core_clk rs_data[127]:core_clk \
    rs_tag[9]:core_clk scan_out[1]:core_clk fb_valid:core_clk fb_beat[1]:core_clk fb_data[0]:core_clk \
    fb_data[255]:core_clk rs_grant:core_clk scan_in[0]:core_clk
TOP_HANDOFF_SAMPLE = s_axis_tready:core_clk m_axis_tvalid:core_clk m_axis_tdata[0]:core_clk \
    m_axis_tdata[127]:core_clk m_axis_tlast:core_clk scan_out[9]:cfg_clk s_axil_rdata[0]:cfg_clk \
    s_axil_bvalid:cfg_clk s_axis_tvalid:core_clk s_axis_tdata[0]:core_clk s_axis_tdata[255]:core_clk \
    m_axis_tready:core_clk scan_in[8]:core_clk s_axil_awvalid:cfg_clk s_axil_wdata[0]:cfg_clk
HANDOFF_CHECK = $(PYTHON) scripts/handoff/check.py --cpus $(HANDOFF_CPUS)

handoff-check:
	$(HANDOFF_CHECK) --name bc7e_tile --dir build/handoff/bc7e_tile --sample "$(TILE_HANDOFF_SAMPLE)"
	$(HANDOFF_CHECK) --name bc7e_top --dir build/handoff/bc7e_top --sample "$(TOP_HANDOFF_SAMPLE)"

# The same check on a tile LEF with one pin renamed (tests/handoff/rename_pin.py) must fail
HANDOFF_BAD = build/handoff_bad
handoff-check-test:
	rm -rf $(HANDOFF_BAD) && mkdir -p $(HANDOFF_BAD)
	$(PYTHON) tests/handoff/rename_pin.py build/handoff/bc7e_tile/bc7e_tile.lef fb_done $(HANDOFF_BAD)/bc7e_tile.lef
	if $(HANDOFF_CHECK) --name bc7e_tile --dir build/handoff/bc7e_tile --lef $(HANDOFF_BAD)/bc7e_tile.lef \
	    --sample "$(TILE_HANDOFF_SAMPLE)" > $(HANDOFF_BAD)/check.log 2>&1; then \
	  cat $(HANDOFF_BAD)/check.log; echo "handoff-check-test: FAIL, the check passed a LEF with fb_done renamed"; exit 1; \
	fi
	cat $(HANDOFF_BAD)/check.log
	grep -q "LEF pin fb_done_renamed has no Liberty pin" $(HANDOFF_BAD)/check.log
	grep -q "Liberty pin fb_done has no LEF pin" $(HANDOFF_BAD)/check.log
	grep -q "LEF pin fb_done_renamed: .* no GDS pin shape labelled fb_done_renamed" $(HANDOFF_BAD)/check.log
	@echo "handoff-check-test: PASS, the check failed on the renamed pin"

# Sign-off build, outside CI
# Every level is rebuilt to GDS, the top on the routed tile's views, and signed off with the project's own
# scripts. The top is placed while the tile is routed, and laid out while the tile is signed off and checked on
# the other cores. Each level's sign-off goes to build/signoff/NAME, where the top's levels check finds the
# tile's run. Every stage keeps its result, so that a stopped run goes on from the last stage that ended: a
# flow stage is redone when a source is newer (scripts/keep_dates.py gives unchanged sources their old dates),
# and a sign-off run when the content of one of its inputs changed (scripts/signoff_stamp.py). Each stage's
# times go to build/stage_times.tsv. The project's scripts run with make -k, so that one miss stops no other.
SIGNOFF_TILE_CPUS ?= 0-3
SIGNOFF_TILE_JOBS ?= 3
# The top's run at -j 2 took 253 minutes, most of them in DRC windows that run two at a time. On a 47 GB machine
# its first quarter hour already fills memory (the sign-off process with the GDS of the whole die, 15 GB, and the
# mutant check's two proof sessions, up to 20 GB each), and at -j 7 the kernel stopped the sign-off process
# itself (runs/signoff.rst, run top 11 after its slew round). scripts/oom_guard.py raises the OOM score of every
# process that the sign-off process starts, so that the kernel stops a proof session first, which the mutant
# check notes, and not the sign-off process. The proof sessions hold their memory whatever -j is, so the later
# checks, DRC windows above all, take SIGNOFF_TOP_JOBS cores.
SIGNOFF_TOP_JOBS ?= 6
# The project's scripts (reports, four-state reset, scan shift and flat timing) run beside the top's sign-off, once
# TOP_SCRIPTS_DELAY_S have passed, since the mutant check's proof sessions hold most of the memory in the run's
# first 25 minutes (runs/ci.rst). They run at the highest OOM score, so that on a shortage the kernel stops one of
# them and no sign-off process. Flat timing reads the sign-off run's extraction, which the run writes in its first
# minutes.
TOP_SCRIPTS_DELAY_S ?= 1500
TOP_SCRIPTS_CPUS ?= 0-3
.PHONY: top-layout tile-scripts top-scripts signoff-top-run top-layout-scripts

# The tile is signed off, with its scripts, while the top is laid out. A failed tile script does not stop
# the top's sign-off, but it fails the run.
signoff:
	$(MAKE) -j 2 tile-final top-place
	$(MAKE) signoff-tile & tile_pid=$$!; \
	  $(MAKE) top-layout; layout=$$?; \
	  wait $$tile_pid; tile=$$?; \
	  top=1; if [ $$layout -eq 0 ]; then $(MAKE) signoff-top; top=$$?; fi; \
	  echo "signoff: exit status of the tile's sign-off and scripts $$tile, top layout $$layout, top sign-off $$top"; \
	  [ $$tile -eq 0 -a $$layout -eq 0 -a $$top -eq 0 ]

signoff-tile: tile-final
	status=0; \
	if ! $(PYTHON) scripts/signoff_stamp.py check $(SIGNOFF_OUT)/bc7e_tile; then \
	  $(PYTHON) scripts/signoff_stamp.py begin $(SIGNOFF_OUT)/bc7e_tile && \
	  $(STAGE) signoff-tile taskset -c $(SIGNOFF_TILE_CPUS) signoff run signoff/bc7e_tile.toml -j $(SIGNOFF_TILE_JOBS) --record || status=$$?; \
	  $(PYTHON) scripts/signoff_stamp.py write $(SIGNOFF_OUT)/bc7e_tile; \
	fi; \
	$(MAKE) -k tile-scripts SIM_CPUS=$(SIGNOFF_TILE_CPUS) REPORT_CPUS=$(firstword $(subst -, ,$(SIGNOFF_TILE_CPUS))) || status=$$?; \
	exit $$status

tile-scripts: tile-reports reset-x-tile scan-shift-tile

top-layout:
	$(MAKE) TILE_VIEW_STAGE=final top-final-eco top-feed-points

# The top's levels check reads the tile's run, so the top's sign-off needs a stamped tile run of the same
# inputs; it does not make the tile's target again, which would rerun the tile's scripts.
signoff-top: top-layout
	$(PYTHON) scripts/signoff_stamp.py check $(SIGNOFF_OUT)/bc7e_tile || \
	  { echo "signoff-top: no stamped SIGNOFF PASS of the tile for these inputs (make signoff-tile)"; exit 1; }
	$(MAKE) -k -j 2 signoff-top-run top-layout-scripts

signoff-top-run:
	if ! $(PYTHON) scripts/signoff_stamp.py check $(SIGNOFF_OUT)/bc7e_top; then \
	  $(PYTHON) scripts/signoff_stamp.py begin $(SIGNOFF_OUT)/bc7e_top && \
	  $(STAGE) signoff-top $(PYTHON) scripts/oom_guard.py signoff run signoff/bc7e_top.toml -j $(SIGNOFF_TOP_JOBS) --record; \
	  status=$$?; \
	  $(PYTHON) scripts/signoff_stamp.py write $(SIGNOFF_OUT)/bc7e_top; \
	  exit $$status; \
	fi

top-layout-scripts:
	sleep $(TOP_SCRIPTS_DELAY_S)
	echo 1000 > /proc/self/oom_score_adj && exec $(MAKE) -k -j 4 top-reports reset-x-top scan-shift-top flat-timing \
	  SIM_CPUS=$(TOP_SCRIPTS_CPUS) REPORT_CPUS=$(firstword $(subst -, ,$(TOP_SCRIPTS_CPUS)))

top-scripts: top-reports flat-timing reset-x-top scan-shift-top

clean:
	rm -rf build/*
