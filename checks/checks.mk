# Scan shift and four-state reset simulations of the gate-level netlists

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_DIR := $(CHECKS_ROOT)/checks
CHECKS_WORK := $(CHECKS_ROOT)/build/checks
CHECKS_PYTHON ?= python3
CHECKS_JOBS ?= 3
CHECKS_TIMEOUT ?= 3600

# Netlists come from the routed databases unless given, for example
# TILE_ODB=build/flow/tile/results/asap7/mlse_tile/base/3_place.odb
TILE_ODB ?= $(CHECKS_ROOT)/build/flow/tile/results/asap7/mlse_tile/base/6_final.odb
TOP_ODB ?= $(CHECKS_ROOT)/build/flow/top/results/asap7/mlse_top/base/6_final.odb

CELL_MODELS := $(CHECKS_WORK)/cells/asap7_cells.v
# the clock gate's model is the bound checks'; the cell models carry their own
SRAM_MODELS := $(filter-out %/icg_cell.sv,$(wildcard $(CHECKS_ROOT)/tb/models/*.sv))

# The databases are never prerequisites, so that no flow stage is started
# from here. A missing one fails the recipe.
# $(1) database, $(2) netlist
checks_netlist = { test -f $(1) || { echo "$@: FAIL, no database $(1)"; exit 1; }; } && \
    rm -f $(2) && mkdir -p $(dir $(2)) && \
    { NETLIST_ODB=$(1) NETLIST_V=$(2) timeout 900 openroad -exit -no_init -threads 1 \
    $(CHECKS_DIR)/write_netlist.tcl > $(2).log 2>&1 && test -s $(2) || \
    { echo "$@: FAIL, no netlist from $(1), see $(2).log"; exit 1; }; }

.PHONY: scan-shift-tile scan-shift-tile-selftest scan-shift-top scan-shift-top-selftest \
        four-state four-state-rtl four-state-gates four-state-selftest checks-clean

$(CELL_MODELS): $(CHECKS_DIR)/cell_models.py
	@mkdir -p $(@D)
	$(CHECKS_PYTHON) $< --out $@ || { echo "$@: FAIL, cell models not written"; exit 1; }

# Scan shift
scan-shift-tile: $(CELL_MODELS)
	@$(call checks_netlist,$(TILE_ODB),$(CHECKS_WORK)/$@/mlse_tile.v)
	$(CHECKS_PYTHON) $(CHECKS_DIR)/scan_shift.py --top mlse_tile --chains 2 --cells $(CELL_MODELS) \
	    --netlist $(CHECKS_WORK)/$@/mlse_tile.v --work $(CHECKS_WORK)/$@/run --timeout $(CHECKS_TIMEOUT)

scan-shift-tile-selftest: $(CELL_MODELS)
	@$(call checks_netlist,$(TILE_ODB),$(CHECKS_WORK)/$@/mlse_tile.v)
	$(CHECKS_PYTHON) $(CHECKS_DIR)/scan_selftest.py --top mlse_tile --chains 2 --mutate 0 1 \
	    --cells $(CELL_MODELS) --netlist $(CHECKS_WORK)/$@/mlse_tile.v \
	    --work $(CHECKS_WORK)/$@ --jobs $(CHECKS_JOBS) --timeout $(CHECKS_TIMEOUT)

scan-shift-top: $(CELL_MODELS)
	@$(call checks_netlist,$(TOP_ODB),$(CHECKS_WORK)/$@/mlse_top.v)
	@$(call checks_netlist,$(TILE_ODB),$(CHECKS_WORK)/$@/mlse_tile.v)
	$(CHECKS_PYTHON) $(CHECKS_DIR)/scan_shift.py --top mlse_top --chains 20 --cells $(CELL_MODELS) \
	    --models $(SRAM_MODELS) --netlist $(CHECKS_WORK)/$@/mlse_top.v --netlist $(CHECKS_WORK)/$@/mlse_tile.v \
	    --work $(CHECKS_WORK)/$@/run --timeout $(CHECKS_TIMEOUT)

# The top's mutants sit on chains 16 and 17, whose flops are the top's own.
scan-shift-top-selftest: $(CELL_MODELS)
	@$(call checks_netlist,$(TOP_ODB),$(CHECKS_WORK)/$@/mlse_top.v)
	@$(call checks_netlist,$(TILE_ODB),$(CHECKS_WORK)/$@/mlse_tile.v)
	$(CHECKS_PYTHON) $(CHECKS_DIR)/scan_selftest.py --top mlse_top --chains 20 --mutate 16 17 \
	    --cells $(CELL_MODELS) --models $(SRAM_MODELS) \
	    --netlist $(CHECKS_WORK)/$@/mlse_top.v --netlist $(CHECKS_WORK)/$@/mlse_tile.v \
	    --work $(CHECKS_WORK)/$@ --jobs $(CHECKS_JOBS) --timeout $(CHECKS_TIMEOUT)

# Four-state reset
four-state: four-state-rtl four-state-gates

four-state-rtl: $(CELL_MODELS)
	$(CHECKS_PYTHON) $(CHECKS_DIR)/four_state.py --level rtl --cells $(CELL_MODELS) --models $(SRAM_MODELS) \
	    --work $(CHECKS_WORK)/$@ --timeout $(CHECKS_TIMEOUT)

four-state-gates: $(CELL_MODELS)
	@$(call checks_netlist,$(TOP_ODB),$(CHECKS_WORK)/$@/mlse_top.v)
	@$(call checks_netlist,$(TILE_ODB),$(CHECKS_WORK)/$@/mlse_tile.v)
	$(CHECKS_PYTHON) $(CHECKS_DIR)/four_state.py --level gates --cells $(CELL_MODELS) --models $(SRAM_MODELS) \
	    --netlist $(CHECKS_WORK)/$@/mlse_top.v --netlist $(CHECKS_WORK)/$@/mlse_tile.v \
	    --work $(CHECKS_WORK)/$@/run --timeout $(CHECKS_TIMEOUT)

four-state-selftest: $(CELL_MODELS)
	$(CHECKS_PYTHON) $(CHECKS_DIR)/four_state.py --level rtl --selftest --cells $(CELL_MODELS) \
	    --models $(SRAM_MODELS) --work $(CHECKS_WORK)/$@/rtl --jobs $(CHECKS_JOBS) --timeout $(CHECKS_TIMEOUT)
	@$(call checks_netlist,$(TOP_ODB),$(CHECKS_WORK)/$@/mlse_top.v)
	@$(call checks_netlist,$(TILE_ODB),$(CHECKS_WORK)/$@/mlse_tile.v)
	$(CHECKS_PYTHON) $(CHECKS_DIR)/four_state.py --level gates --selftest --cells $(CELL_MODELS) \
	    --models $(SRAM_MODELS) --netlist $(CHECKS_WORK)/$@/mlse_top.v --netlist $(CHECKS_WORK)/$@/mlse_tile.v \
	    --work $(CHECKS_WORK)/$@/gates --jobs $(CHECKS_JOBS) --timeout $(CHECKS_TIMEOUT)

checks-clean:
	rm -rf $(CHECKS_WORK)

# Engine gate: the bench with checks/engine_gate_checks.sv bound into every
# engine; its self-test cuts the datapath's start window from 24 to 6 cycles
# in a copy of the RTL, which must fail
.PHONY: engine-gate engine-gate-selftest
engine-gate:
	JOBS=$(CHECKS_JOBS) $(CHECKS_DIR)/engine_gate.sh $(CHECKS_WORK)/engine-gate

engine-gate-selftest:
	rm -rf $(CHECKS_WORK)/engine-gate-selftest && mkdir -p $(CHECKS_WORK)/engine-gate-selftest/rtl
	cp $(CHECKS_ROOT)/rtl/*.sv $(CHECKS_WORK)/engine-gate-selftest/rtl/
	sed -i "s/ACTIVE_START = 9'd24;/ACTIVE_START = 9'd6;/" $(CHECKS_WORK)/engine-gate-selftest/rtl/mlse_engine.sv
	grep -q "ACTIVE_START = 9'd6;" $(CHECKS_WORK)/engine-gate-selftest/rtl/mlse_engine.sv || \
	    { echo "engine-gate-selftest: FAIL, the window was not cut in the copy"; exit 1; }
	if JOBS=$(CHECKS_JOBS) $(CHECKS_DIR)/engine_gate.sh $(CHECKS_WORK)/engine-gate-selftest/run \
	    $(CHECKS_WORK)/engine-gate-selftest/rtl > $(CHECKS_WORK)/engine-gate-selftest/run.log 2>&1; then \
	    echo "engine-gate-selftest: FAIL, the cut window passed"; exit 1; \
	elif grep -q 'keep_in_window' $(CHECKS_WORK)/engine-gate-selftest/run/run.*.log; then \
	    echo "engine-gate-selftest: PASS, the cut window fails keep_in_window"; \
	else echo "engine-gate-selftest: FAIL, the copy failed for another reason"; exit 1; fi

# Two of sign-off's surviving mutants of the engine gate, put into copies of
# the RTL by hand, against the engine gate's bound checks. Sign-off's
# mutation check runs the bench without these checks, and the bench is
# locked, so the mutants survive there; this shows whether the own check
# catches them. Each copy must fail it.
#   start-compare: 'active_q < ACTIVE_START' inverted in 'start && active_q <
#     ACTIVE_START' (rtl/mlse_engine.sv, top-sw7b's survivor 26)
#   count-bit5: active_q[5] stuck at 1 (tile-sw6's survivor 102), as a last
#     assignment of the bit in the register's process
.PHONY: engine-gate-survivors
engine-gate-survivors:
	rm -rf $(CHECKS_WORK)/engine-gate-survivors
	status=0; \
	for mutant in start-compare count-bit5; do \
	    dir=$(CHECKS_WORK)/engine-gate-survivors/$$mutant; mkdir -p $$dir/rtl; \
	    cp $(CHECKS_ROOT)/rtl/*.sv $$dir/rtl/; \
	    case $$mutant in \
	    start-compare) sed -i 's/end else if (start \&\& active_q < ACTIVE_START) begin/end else if (start \&\& !(active_q < ACTIVE_START)) begin/' $$dir/rtl/mlse_engine.sv;; \
	    count-bit5) sed -i "s/      active_q <= active_q - 9'd1;/      active_q <= active_q - 9'd1;\n    end\n    if (1'b1) begin\n      active_q[5] <= 1'b1;/" $$dir/rtl/mlse_engine.sv;; \
	    esac; \
	    if cmp -s $(CHECKS_ROOT)/rtl/mlse_engine.sv $$dir/rtl/mlse_engine.sv; then \
	        echo "engine-gate-survivors: FAIL, $$mutant was not put into the copy"; status=1; continue; fi; \
	    if JOBS=$(CHECKS_JOBS) $(CHECKS_DIR)/engine_gate.sh $$dir/run $$dir/rtl > $$dir/run.log 2>&1; then \
	        echo "engine-gate-survivors: $$mutant passed the engine gate's checks (not caught)"; status=1; \
	    elif grep -q 'ENGINE GATE FAIL build' $$dir/run.log; then \
	        echo "engine-gate-survivors: FAIL, the $$mutant copy did not build ($$dir/run/build.log)"; status=1; \
	    else \
	        echo "engine-gate-survivors: $$mutant caught: $$(grep -l -e 'Assertion failed' -e 'BENCH FAIL' $$dir/run/run.*.log | wc -l) runs fail," \
	            "$$(grep -h -o -e 'keep_in_window' -e 'kept_decision_clocked' -e 'window_counts_down' -e 'BENCH FAIL' $$dir/run/run.*.log | sort | uniq -c | tr -s ' ' | tr '\n' ';')"; \
	    fi; \
	done; exit $$status

# Power window: the bench's cycle trace of the valids against the window of
# both sign-off configurations, sign-off's own runs against the window, and
# the self-test on a window moved into the idle part of the run
POWER_WINDOW = cd $(CHECKS_ROOT) && JOBS=$(CHECKS_JOBS) timeout $(CHECKS_TIMEOUT) $(CHECKS_PYTHON) -B \
    $(CHECKS_DIR)/power_window.py
POWER_WINDOW_RUNS ?= --run top=$(CHECKS_ROOT)/build/signoff/mlse_top --run tile=$(CHECKS_ROOT)/build/signoff/mlse_tile

.PHONY: power-window-trace power-window-signoff power-window-selftest
power-window-trace:
	$(POWER_WINDOW) trace --out $(CHECKS_WORK)/power-window

power-window-signoff:
	$(POWER_WINDOW) signoff $(POWER_WINDOW_RUNS)

power-window-selftest:
	$(POWER_WINDOW) selftest --out $(CHECKS_WORK)/power-window $(POWER_WINDOW_RUNS)
