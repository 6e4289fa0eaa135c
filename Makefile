# Biskra-MLSE build: model cases, benches, flow stages and sign-off
SHELL := /bin/bash
export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 8
TOP_SYNTH_V = build/flow/top/results/asap7/mlse_top/base/1_2_yosys.v

.PHONY: all cases model-test bench bench-tile bound-checks ring-unit mutants early-tile early-top ci-function ci-tile \
        ci-top ci signoff test clean

all: bench tile-place top-place

# reference model and generated cases
cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) model/test_model.py

# function checks of each level
bench:
	$(SIGNOFF) run signoff/mlse_top.toml --only lock,design,bench -j $(JOBS) --out build/signoff/mlse_top.bench

bench-tile:
	$(SIGNOFF) run signoff/mlse_tile.toml --only lock,design,bench -j $(JOBS) --out build/signoff/mlse_tile.bench

# The testbench with its bound checks (tile edge, bank opposition, a drop
# count from a deposited start), which the sign-off bench may not carry
bound-checks:
	JOBS=3 tb/bound_checks.sh build/tb/bound

# unit bench of the ring, built fresh for every run
RING_UNIT = build/tb/ring_unit
RING_UNIT_FILES = rtl/mlse_sync.sv rtl/mlse_reset_sync.sv rtl/mlse_ring_node.sv rtl/mlse_ring_registers.sv \
    rtl/mlse_ring.sv tb/unit/ring_tb.sv

ring-unit:
	rm -rf $(RING_UNIT) && mkdir -p $(RING_UNIT)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module ring_tb -j 4 \
	    -Mdir $(RING_UNIT)/obj -o ring_tb $(RING_UNIT_FILES) > $(RING_UNIT)/build.log 2>&1 \
	    || { echo "ring-unit: FAIL, build, see $(RING_UNIT)/build.log"; exit 1; }
	$(RING_UNIT)/obj/ring_tb > $(RING_UNIT)/run.log 2>&1; status=$$?; \
	grep -e FAIL -e '%Error' -e '%Fatal' $(RING_UNIT)/run.log; \
	if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $(RING_UNIT)/run.log | tail -n 1)" = "BENCH PASS" ] \
	    && ! grep -q -e FAIL -e '%Error' -e '%Fatal' $(RING_UNIT)/run.log; then \
	    echo "ring-unit: PASS"; \
	else \
	    echo "ring-unit: FAIL, see $(RING_UNIT)/run.log"; exit 1; \
	fi

mutants:
	$(SIGNOFF) run signoff/mlse_top.toml --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/mlse_top.mutants

# constraints and taps before routing
early-tile: tile-place
	$(SIGNOFF) run signoff/mlse_tile.toml --early $(TILE_PLACED_ODB) --out build/signoff/mlse_tile.early

early-top: top-synth
	$(SIGNOFF) run signoff/mlse_top.toml --early $(TOP_SYNTH_V) --out build/signoff/mlse_top.early

# whole sign-off of both levels, tile first
# The project's own checks run beside the command: flat timing, clock trees,
# SLVT share and floorplan across levels, the scan shift and four-state
# simulations, the engine gate's bound checks, the power window and the SRAM
# additions, each with its bad-input selftest. They read the command's
# netlists and SPEF, so they come after it, and they run even where a level
# fails, so that every result is printed. The target fails if anything did.
signoff: tile-final top-final
	status=0; \
	$(SIGNOFF) run signoff/mlse_tile.toml -j $(JOBS) || status=1; \
	$(SIGNOFF) run signoff/mlse_top.toml -j $(JOBS) || status=1; \
	$(MAKE) -k measure measure-selftest scan-shift-tile scan-shift-top four-state \
	    scan-shift-tile-selftest four-state-selftest engine-gate engine-gate-selftest \
	    power-window-trace power-window-signoff power-window-selftest \
	    sram-additions sram-additions-selftest || status=1; \
	exit $$status

ci:
	.ci/run

# CI: function checks of both levels beside the tile's flow through global
# placement, then the early constraint checks and the floorplan checks
TILE_CI_ODB = build/flow/tile/results/asap7/mlse_tile/ci/3_3_place_gp.odb

ci-function:
	$(PYTHON) model/test_model.py
	JOBS=3 tb/bound_checks.sh build/tb/bound
	$(MAKE) ring-unit
	$(MAKE) engine-gate
	$(MAKE) power-window-trace
	$(SIGNOFF) run signoff/mlse_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/mlse_top.ci
	$(SIGNOFF) run signoff/mlse_tile.toml --only lock,design,bench,coverage -j 4 --out build/signoff/mlse_tile.ci

ci-tile:
	$(MAKE) -f flow/flow.mk ci-tile-place
	$(SIGNOFF) run signoff/mlse_tile.toml --early $(TILE_CI_ODB) -j 4 --out build/signoff/mlse_tile.ci-early
	/opt/eda/bin/python3 flow/check_floorplan.py --selftest --level tile --config flow/tile/config.mk \
	    --results build/flow/tile/results/asap7/mlse_tile/ci --logs build/flow/tile/logs/asap7/mlse_tile/ci \
	    --odb 3_3_place_gp.odb --scratch build/flow/tile/ci-selftest

# the top is synthesized and floorplanned against views of the CI tile's placement
TILE_CI_RESULTS = $(CURDIR)/build/flow/tile/results/asap7/mlse_tile/ci
TOP_CI_CHECK = /opt/eda/bin/python3 flow/check_floorplan.py --level top --config flow/top/config.mk \
    --results build/flow/top/results/asap7/mlse_top/base --logs build/flow/top/logs/asap7/mlse_top/base \
    --odb 2_floorplan.odb

ci-top:
	$(PYTHON) flow/top/detour_plan.py --selftest
	$(MAKE) -f flow/top.mk top-synth TILE_VIEW_RESULTS=$(TILE_CI_RESULTS) TILE_VIEW_STAGE=3_3_place_gp
	$(SIGNOFF) run signoff/mlse_top.toml --early build/flow/top/results/asap7/mlse_top/base/1_2_yosys.v \
	    -j 4 --out build/signoff/mlse_top.ci-early
	$(MAKE) -f flow/top.mk top-floorplan TILE_VIEW_RESULTS=$(TILE_CI_RESULTS) TILE_VIEW_STAGE=3_3_place_gp
	$(TOP_CI_CHECK) --scratch build/flow/top/selftest/check
	$(TOP_CI_CHECK) --selftest --scratch build/flow/top/selftest/floorplan

test:
	$(MAKE) -j 2 ci-function ci-tile
	$(MAKE) ci-top

clean:
	rm -rf build/flow build/signoff build/tb

include flow/flow.mk
# The top is built against views of the routed tile unless a target says otherwise
TILE_VIEW_STAGE ?= 6_final
include flow/top.mk
include measure/measure.mk
include checks/checks.mk
include flow/handoff.mk

# worst add-compare-select loop of each engine, from the routed tile and its
# extracted parasitics, against the sign-off's timing of the same endpoints
TILE_FINAL_RESULTS = build/flow/tile/results/asap7/mlse_tile/base
# The report reads this build's routed tile and the tile sign-off run that
# make signoff writes, and names both after ACS_RUN.
ACS_RUN ?= this build
ACS_TILE_RUN ?= $(ACS_RUN)
ACS_SIGNOFF_RUN ?= $(ACS_RUN)
ACS_SIGNOFF_DIR ?= build/signoff/mlse_tile
ACS_WORK = build/handoff/logs

# The routed files are checked here rather than named as prerequisites, so
# that this report never starts the tile's flow.
tile-acs-report:
	@for file in $(TILE_FINAL_RESULTS)/6_final.odb $(TILE_FINAL_RESULTS)/6_final.spef \
	    $(ACS_SIGNOFF_DIR)/timing/func/SS/sta.tsv; do \
	    test -s $$file || { echo "tile-acs-report: $$file is missing or empty"; exit 1; }; \
	done
	mkdir -p $(ACS_WORK)
	TILE_ODB=$(TILE_FINAL_RESULTS)/6_final.odb TILE_SPEF=$(TILE_FINAL_RESULTS)/6_final.spef \
	    TILE_RUN="$(ACS_TILE_RUN)" SIGNOFF_RUN="$(ACS_SIGNOFF_RUN)" \
	    SIGNOFF_STA=$(ACS_SIGNOFF_DIR)/timing/func/SS/sta.tsv \
	    ACS_REPORT=runs/acs_report.rst ACS_WORK=$(ACS_WORK) \
	    openroad -exit -no_init -threads 3 flow/tile/acs_report.tcl > $(ACS_WORK)/acs_report.log 2>&1 \
	    || { grep -E '^(Error|FAIL)' $(ACS_WORK)/acs_report.log; exit 1; }
	grep -E '^(engine|bad input|FAIL|acs_report)' $(ACS_WORK)/acs_report.log

# routed layout picture of the top, from its GDS with the tiles merged
top-picture-routed: build/flow/top/results/asap7/mlse_top/base/6_final.gds
	/opt/eda/bin/python3 flow/common/gds_picture.py --gds $< --width 1600 \
	    --out runs/pictures/mlse_top_routed.png
