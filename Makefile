# Biskra-MLSE build: model cases, benches, flow stages and sign-off
SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
JOBS ?= 8

.PHONY: all cases model-test bench bench-tile early-tile early-top check-floorplan \
        check-floorplan-selftest ci signoff clean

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

mutants:
	$(SIGNOFF) run signoff/mlse_top.toml --only lock,design,bench,mutants -j $(JOBS) --out build/signoff/mlse_top.mutants

# constraints and taps before routing
early-tile: tile-place
	$(SIGNOFF) run signoff/mlse_tile.toml --early $(TILE_PLACED_ODB) --out build/signoff/mlse_tile.early

early-top: top-synth
	$(SIGNOFF) run signoff/mlse_top.toml --early $(TOP_SYNTH_V) --out build/signoff/mlse_top.early

# whole sign-off of both levels, tile first
signoff: tile-final top-final
	$(SIGNOFF) run signoff/mlse_tile.toml -j $(JOBS)
	$(SIGNOFF) run signoff/mlse_top.toml -j $(JOBS)

ci:
	.ci/run

clean:
	rm -rf build/flow build/signoff build/tb

include flow/flow.mk
-include flow/top.mk
