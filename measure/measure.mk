# Measurements across the levels, beside sign-off
#
#   make flat-timing clock-tree vt-share floorplan-metrics
#   make measure-selftest
#   make vt-share MEASURE_STAGE=placed

SHELL := /bin/bash
MEASURE_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
MEASURE_ROOT := $(abspath $(MEASURE_DIR)/..)
MEASURE_PYTHON ?= /opt/eda/bin/python3
MEASURE_JOBS ?= 3
MEASURE_STAGE ?= routed
MEASURE_WORK ?= $(MEASURE_ROOT)/build/measure/$(MEASURE_STAGE)
MEASURE_SELFTEST ?= $(MEASURE_ROOT)/build/measure/selftest-$(MEASURE_STAGE)

# Inputs: the flow's databases, and at the routed stage the sign-off run's netlists and SPEF
MEASURE_TILE_RESULTS ?= $(MEASURE_ROOT)/build/flow/tile/results/asap7/mlse_tile/base
MEASURE_TOP_RESULTS ?= $(MEASURE_ROOT)/build/flow/top/results/asap7/mlse_top/base
MEASURE_TILE_SIGNOFF ?= $(MEASURE_ROOT)/build/signoff/mlse_tile
MEASURE_TOP_SIGNOFF ?= $(MEASURE_ROOT)/build/signoff/mlse_top

ifeq ($(MEASURE_STAGE),placed)
MEASURE_TILE_ODB ?= $(MEASURE_TILE_RESULTS)/3_place.odb
MEASURE_TOP_ODB ?= $(MEASURE_TOP_RESULTS)/3_place.odb
MEASURE_TILE_VIEWS ?= $(MEASURE_ROOT)/build/flow/top/tile_views/3_place
else
MEASURE_TILE_ODB ?= $(MEASURE_TILE_RESULTS)/6_final.odb
MEASURE_TOP_ODB ?= $(MEASURE_TOP_RESULTS)/6_final.odb
MEASURE_TILE_VIEWS ?= $(MEASURE_ROOT)/build/flow/top/tile_views/6_final
endif
MEASURE_TILE_LIBS ?= SS=$(MEASURE_TILE_VIEWS)/mlse_tile_slow.lib FF=$(MEASURE_TILE_VIEWS)/mlse_tile_fast.lib
MEASURE_TILE_NETLIST ?= $(MEASURE_TILE_SIGNOFF)/layout/final.v
MEASURE_TOP_NETLIST ?= $(MEASURE_TOP_SIGNOFF)/layout/final.v
MEASURE_TILE_SPEFS ?= SS=$(MEASURE_TILE_SIGNOFF)/parasitics/SS.spef FF=$(MEASURE_TILE_SIGNOFF)/parasitics/FF.spef
MEASURE_TOP_SPEFS ?= SS=$(MEASURE_TOP_SIGNOFF)/parasitics/SS.spef FF=$(MEASURE_TOP_SIGNOFF)/parasitics/FF.spef

MEASURE_DESIGN = --stage $(MEASURE_STAGE) --jobs $(MEASURE_JOBS) \
    --tile-odb $(MEASURE_TILE_ODB) --top-odb $(MEASURE_TOP_ODB) --tile-lib $(MEASURE_TILE_LIBS) \
    --tile-netlist $(MEASURE_TILE_NETLIST) --top-netlist $(MEASURE_TOP_NETLIST) \
    --tile-spef $(MEASURE_TILE_SPEFS) --top-spef $(MEASURE_TOP_SPEFS)
MEASURE_RUN = mkdir -p $(MEASURE_WORK) && cd $(MEASURE_ROOT) && $(MEASURE_PYTHON) -B $(MEASURE_DIR)
MEASURE_CASE = cd $(MEASURE_ROOT) && $(MEASURE_PYTHON) -B $(MEASURE_DIR)/selftest.py
MEASURE_COPY = openroad -exit -no_init -threads 1 $(MEASURE_DIR)/bad_copies.tcl

.PHONY: measure flat-timing clock-tree vt-share floorplan-metrics sustained measure-selftest \
    flat-timing-selftest clock-tree-selftest vt-share-selftest floorplan-metrics-selftest sustained-selftest

measure: flat-timing clock-tree vt-share floorplan-metrics sustained

flat-timing:
	$(MEASURE_RUN)/flat_timing.py --work $(MEASURE_WORK) $(MEASURE_DESIGN) \
	    --tile-report $(MEASURE_TILE_SIGNOFF)/report.json --top-report $(MEASURE_TOP_SIGNOFF)/report.json \
	    2>&1 | tee $(MEASURE_WORK)-flat-timing.log; exit $${PIPESTATUS[0]}

clock-tree:
	$(MEASURE_RUN)/clock_tree.py --work $(MEASURE_WORK) $(MEASURE_DESIGN) \
	    2>&1 | tee $(MEASURE_WORK)-clock-tree.log; exit $${PIPESTATUS[0]}

vt-share:
	$(MEASURE_RUN)/vt_share.py --work $(MEASURE_WORK) --tile-odb $(MEASURE_TILE_ODB) --top-odb $(MEASURE_TOP_ODB) \
	    2>&1 | tee $(MEASURE_WORK)-vt-share.log; exit $${PIPESTATUS[0]}

floorplan-metrics:
	$(MEASURE_RUN)/floorplan_metrics.py --work $(MEASURE_WORK) --stage $(MEASURE_STAGE) \
	    --tile-odb $(MEASURE_TILE_ODB) --top-odb $(MEASURE_TOP_ODB) \
	    2>&1 | tee $(MEASURE_WORK)-floorplan-metrics.log; exit $${PIPESTATUS[0]}

# The sustained run: the workload case's figures on the RTL and on both
# netlists of each level, from the sign-off runs' bench and gate-level logs
MEASURE_SUSTAINED_RUNS = mlse_tile=$(MEASURE_TILE_SIGNOFF) mlse_top=$(MEASURE_TOP_SIGNOFF)

sustained:
	mkdir -p $(MEASURE_WORK)
	$(MEASURE_PYTHON) -B $(MEASURE_DIR)/sustained.py --run $(MEASURE_SUSTAINED_RUNS) \
	    2>&1 | tee $(MEASURE_WORK)-sustained.log; exit $${PIPESTATUS[0]}

# Self-tests: each bad input must give FAIL for the reason named
measure-selftest: flat-timing-selftest clock-tree-selftest vt-share-selftest floorplan-metrics-selftest \
    sustained-selftest power-breakdown-selftest

sustained-selftest:
	rm -rf $(MEASURE_SELFTEST)/sustained && mkdir -p $(MEASURE_SELFTEST)/sustained
	cd $(MEASURE_TOP_SIGNOFF) && cp --parents bench/run.test=workload.log gatesim/*/run.test=workload.*.log \
	    $(MEASURE_SELFTEST)/sustained/
	sed -i 's/^FIGURE latency_spread_cycles 0$$/FIGURE latency_spread_cycles 1/' \
	    $(MEASURE_SELFTEST)/sustained/gatesim/final/run.test=workload.seed2.log
	$(MEASURE_CASE) --case "a final-netlist run whose latency varies" --expect "latency varies by 1 cycles" -- \
	    $(MEASURE_PYTHON) -B $(MEASURE_DIR)/sustained.py --run mlse_top=$(MEASURE_SELFTEST)/sustained
	rm $(MEASURE_SELFTEST)/sustained/gatesim/synth/run.test=workload.*.log
	$(MEASURE_CASE) --case "the synthesized netlist's runs missing" --expect "synth: no run.test=workload" -- \
	    $(MEASURE_PYTHON) -B $(MEASURE_DIR)/sustained.py --run mlse_top=$(MEASURE_SELFTEST)/sustained

# The timing self-tests reuse the sessions of the good run, so run the target itself first.
flat-timing-selftest:
	mkdir -p $(MEASURE_SELFTEST)
	$(MEASURE_CASE) --case "a tile SPEF that is not there" --expect "input missing: /nonexistent/SS.spef" -- \
	    $(MEASURE_PYTHON) -B $(MEASURE_DIR)/flat_timing.py --work $(MEASURE_SELFTEST)/flat $(MEASURE_DESIGN) \
	    --stage routed --tile-spef SS=/nonexistent/SS.spef FF=/nonexistent/FF.spef
	$(MEASURE_CASE) --case "setup limit raised to +2000 ps" --expect "FAIL flat setup slack" -- \
	    $(MEASURE_PYTHON) -B $(MEASURE_DIR)/flat_timing.py --work $(MEASURE_WORK) $(MEASURE_DESIGN) \
	    --setup-margin-ps 2000
	$(MEASURE_CASE) --case "agreement across the tile edge tightened to 0.01 ps" --expect "apart, limit 0.01 ps" -- \
	    $(MEASURE_PYTHON) -B $(MEASURE_DIR)/flat_timing.py --work $(MEASURE_WORK) $(MEASURE_DESIGN) \
	    --agree-ps 0.01
	rm -rf $(MEASURE_SELFTEST)/garbled && cp -a $(MEASURE_WORK) $(MEASURE_SELFTEST)/garbled
	for records in $(MEASURE_SELFTEST)/garbled/sessions/flat_func_SS_*.records; do \
	    sed -i '0,/^path/s//pathway/' $$records; done
	$(MEASURE_CASE) --case "a flat session's record garbled" --expect "is not understood" -- \
	    $(MEASURE_PYTHON) -B $(MEASURE_DIR)/flat_timing.py --work $(MEASURE_SELFTEST)/garbled $(MEASURE_DESIGN)

clock-tree-selftest:
	mkdir -p $(MEASURE_SELFTEST)
	$(MEASURE_CASE) --case "a top SPEF that is not there" --expect "input missing: /nonexistent/FF.spef" -- \
	    $(MEASURE_PYTHON) -B $(MEASURE_DIR)/clock_tree.py --work $(MEASURE_SELFTEST)/clock $(MEASURE_DESIGN) \
	    --stage routed --top-spef SS=/nonexistent/SS.spef FF=/nonexistent/FF.spef
	$(MEASURE_CASE) --case "cross-level limit lowered to 1 ps" --expect "FAIL clock variation across the levels" -- \
	    $(MEASURE_PYTHON) -B $(MEASURE_DIR)/clock_tree.py --work $(MEASURE_WORK) $(MEASURE_DESIGN) --cross-limit-ps 1
	rm -rf $(MEASURE_SELFTEST)/truncated && cp -a $(MEASURE_WORK) $(MEASURE_SELFTEST)/truncated
	for records in $(MEASURE_SELFTEST)/truncated/sessions/tile_func_FF_propagated.records; do \
	    sed -i '/^end$$/d' $$records; done
	$(MEASURE_CASE) --case "a tile session stopped before its end" --expect "has no end record" -- \
	    $(MEASURE_PYTHON) -B $(MEASURE_DIR)/clock_tree.py --work $(MEASURE_SELFTEST)/truncated $(MEASURE_DESIGN)

vt-share-selftest:
	mkdir -p $(MEASURE_SELFTEST)
	MEASURE_ODB=$(MEASURE_TILE_ODB) MEASURE_EDIT=slvt MEASURE_OUT=$(MEASURE_SELFTEST)/tile_slvt.odb \
	    $(MEASURE_COPY) > $(MEASURE_SELFTEST)/tile_slvt.log 2>&1 || { tail -5 $(MEASURE_SELFTEST)/tile_slvt.log; exit 1; }
	$(MEASURE_CASE) --case "tile copy with LVT cells swapped to SLVT up to 30%" --expect "FAIL tile: SLVT" -- \
	    $(MEASURE_PYTHON) -B $(MEASURE_DIR)/vt_share.py --work $(MEASURE_SELFTEST) \
	    --tile-odb $(MEASURE_SELFTEST)/tile_slvt.odb --top-odb $(MEASURE_TOP_ODB)
	$(MEASURE_CASE) --case "limit lowered to 10%" --expect "FAIL top's own cells: SLVT" -- \
	    $(MEASURE_PYTHON) -B $(MEASURE_DIR)/vt_share.py --work $(MEASURE_SELFTEST) \
	    --tile-odb $(MEASURE_TILE_ODB) --top-odb $(MEASURE_TOP_ODB) --limit-pct 10
	$(MEASURE_CASE) --case "top database that is not there" --expect "database /nonexistent.odb is missing" -- \
	    $(MEASURE_PYTHON) -B $(MEASURE_DIR)/vt_share.py --work $(MEASURE_SELFTEST) \
	    --tile-odb $(MEASURE_TILE_ODB) --top-odb /nonexistent.odb

floorplan-metrics-selftest:
	mkdir -p $(MEASURE_SELFTEST)
	MEASURE_ODB=$(MEASURE_TOP_ODB) MEASURE_EDIT=wide_channel MEASURE_OUT=$(MEASURE_SELFTEST)/top_wide.odb \
	    $(MEASURE_COPY) > $(MEASURE_SELFTEST)/top_wide.log 2>&1 || { tail -5 $(MEASURE_SELFTEST)/top_wide.log; exit 1; }
	$(MEASURE_CASE) --case "top row raised to a 12 um row channel" --expect "FAIL rows: u_tile_0 / u_tile_4" -- \
	    $(MEASURE_PYTHON) -B $(MEASURE_DIR)/floorplan_metrics.py --work $(MEASURE_SELFTEST) --stage $(MEASURE_STAGE) \
	    --tile-odb $(MEASURE_TILE_ODB) --top-odb $(MEASURE_SELFTEST)/top_wide.odb
	MEASURE_ODB=$(MEASURE_TOP_ODB) MEASURE_EDIT=wire_over_tile MEASURE_OUT=$(MEASURE_SELFTEST)/top_wire.odb \
	    $(MEASURE_COPY) > $(MEASURE_SELFTEST)/top_wire.log 2>&1 || { tail -5 $(MEASURE_SELFTEST)/top_wire.log; exit 1; }
	$(MEASURE_CASE) --case "an M4 wire across u_tile_1" --expect "over a tile" -- \
	    $(MEASURE_PYTHON) -B $(MEASURE_DIR)/floorplan_metrics.py --work $(MEASURE_SELFTEST) --stage routed \
	    --tile-odb $(MEASURE_TILE_ODB) --top-odb $(MEASURE_SELFTEST)/top_wire.odb
	$(MEASURE_CASE) --case "aspect target moved to 2.6 to 3.0" --expect "FAIL aspect" -- \
	    $(MEASURE_PYTHON) -B $(MEASURE_DIR)/floorplan_metrics.py --work $(MEASURE_SELFTEST) --stage $(MEASURE_STAGE) \
	    --tile-odb $(MEASURE_TILE_ODB) --top-odb $(MEASURE_TOP_ODB) --aspect 2.6 3.0
	$(MEASURE_CASE) --case "channel limit lowered to 5 um" --expect "FAIL row 0: u_tile_0 | u_tile_1" -- \
	    $(MEASURE_PYTHON) -B $(MEASURE_DIR)/floorplan_metrics.py --work $(MEASURE_SELFTEST) --stage $(MEASURE_STAGE) \
	    --tile-odb $(MEASURE_TILE_ODB) --top-odb $(MEASURE_TOP_ODB) --channel-max-um 5

# Power by unit and cell role, from the sign-off runs' instance tables
#
#   make power-breakdown
#   make power-breakdown POWER_TILE_RUN=CLONE/build/signoff/mlse_tile \
#       POWER_TOP_RUN=CLONE/build/signoff/mlse_top
POWER_TILE_RUN ?= build/signoff/mlse_tile
POWER_TOP_RUN ?= build/signoff/mlse_top
POWER_MACRO_LIMITS ?= signoff/mlse_top.limits.toml signoff/mlse_top.toml
POWER_OUT ?= build/measure/power_breakdown.rst
POWER = cd $(MEASURE_ROOT) && $(MEASURE_PYTHON) -B $(MEASURE_DIR)/power_breakdown.py

.PHONY: power-breakdown power-breakdown-selftest

power-breakdown:
	mkdir -p $(MEASURE_ROOT)/build/measure
	$(POWER) --run tile=$(POWER_TILE_RUN) top=$(POWER_TOP_RUN) --macro-limits $(POWER_MACRO_LIMITS) \
	    --out $(POWER_OUT) 2>&1 | tee build/measure/power_breakdown.log; exit $${PIPESTATUS[0]}

# Copies of the tile run, each with one fault in instances.tsv, must fail
power-breakdown-selftest:
	mkdir -p $(MEASURE_SELFTEST)
	$(POWER) --selftest $(MEASURE_SELFTEST)/power --run tile=$(POWER_TILE_RUN)

# Outline and pin tables of the integration notes, from the top's floorplan
#
#   make integration-pins MEASURE_PINS_RUN=top-a13
#   make integration-pins-selftest
MEASURE_PINS_ODB ?= $(MEASURE_TOP_RESULTS)/2_floorplan.odb
MEASURE_PINS_RUN ?=
MEASURE_PINS_OUT ?= $(MEASURE_ROOT)/doc/integration_pins.rst
MEASURE_PINS_WORK ?= $(MEASURE_ROOT)/build/measure/integration-pins
MEASURE_PINS = $(MEASURE_PYTHON) -B $(MEASURE_DIR)/pin_table.py
MEASURE_SPOIL = openroad -python -no_init -threads 1 $(MEASURE_DIR)/pin_table.py --odb $(MEASURE_PINS_ODB)

.PHONY: integration-pins integration-pins-selftest

integration-pins:
	mkdir -p $(MEASURE_PINS_WORK)
	cd $(MEASURE_ROOT) && $(MEASURE_PINS) --odb $(MEASURE_PINS_ODB) --run "$(MEASURE_PINS_RUN)" \
	    --out $(MEASURE_PINS_OUT) --work $(MEASURE_PINS_WORK) \
	    2>&1 | tee $(MEASURE_PINS_WORK).log; exit $${PIPESTATUS[0]}

# Each bad copy must fail and leave no fragment behind
integration-pins-selftest:
	mkdir -p $(MEASURE_SELFTEST)
	for fault in no_pins no_box inside; do \
	    $(MEASURE_SPOIL) --spoil $$fault --copy $(MEASURE_SELFTEST)/top_$$fault.odb \
	        > $(MEASURE_SELFTEST)/top_$$fault.log 2>&1 || { tail -5 $(MEASURE_SELFTEST)/top_$$fault.log; exit 1; }; \
	done
	rm -f $(MEASURE_SELFTEST)/integration_pins.rst
	$(MEASURE_CASE) --case "top copy with every signal pin removed" --expect "has no pins on its" -- \
	    $(MEASURE_PINS) --odb $(MEASURE_SELFTEST)/top_no_pins.odb --run selftest \
	    --out $(MEASURE_SELFTEST)/integration_pins.rst --work $(MEASURE_SELFTEST)/pins
	$(MEASURE_CASE) --case "top copy with the box of clk removed" --expect "port clk has a pin with no box" -- \
	    $(MEASURE_PINS) --odb $(MEASURE_SELFTEST)/top_no_box.odb --run selftest \
	    --out $(MEASURE_SELFTEST)/integration_pins.rst --work $(MEASURE_SELFTEST)/pins
	$(MEASURE_CASE) --case "top copy with clk moved 5 um into the die" --expect "port clk has a pin off every edge" -- \
	    $(MEASURE_PINS) --odb $(MEASURE_SELFTEST)/top_inside.odb --run selftest \
	    --out $(MEASURE_SELFTEST)/integration_pins.rst --work $(MEASURE_SELFTEST)/pins
	$(MEASURE_CASE) --case "no run name" --expect "no run name given" -- \
	    $(MEASURE_PINS) --odb $(MEASURE_PINS_ODB) --run "" \
	    --out $(MEASURE_SELFTEST)/integration_pins.rst --work $(MEASURE_SELFTEST)/pins
	test ! -e $(MEASURE_SELFTEST)/integration_pins.rst

# SRAM additions of the drop analysis, from the top's sign-off run
#
#   make sram-additions                 the committed block against the run
#   make sram-additions-write SRAM_RUN_LABEL=NAME   rewrite the block
#   make sram-additions-selftest
SRAM_RUN ?= $(MEASURE_TOP_SIGNOFF)
SRAM_ADDITIONS = cd $(MEASURE_ROOT) && $(MEASURE_PYTHON) -B $(MEASURE_DIR)/sram_additions.py --run $(SRAM_RUN)

.PHONY: sram-additions sram-additions-write sram-additions-selftest
sram-additions:
	$(SRAM_ADDITIONS) --check

sram-additions-write:
	$(SRAM_ADDITIONS) --write --label $(SRAM_RUN_LABEL)

sram-additions-selftest:
	$(SRAM_ADDITIONS) --selftest $(MEASURE_SELFTEST)/sram-additions
