# Tile build stages, CI and floorplan checks
#
# Each stage restarts from the previous stage's saved database. A stage is
# redone when the content of its inputs changes: every stage keeps a SHA-256
# stamp of its inputs (and of the stage before it) under build/flow/tile/stamps,
# which is rewritten only when the hash differs, so a fresh checkout with new
# file dates reruns nothing.

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3

include $(FLOW_DIR)/tile/sources.mk

TILE_CONFIG := $(FLOW_DIR)/tile/config.mk
TILE_WORK := $(PROJECT_ROOT)/build/flow/tile
TILE_RESULTS := $(TILE_WORK)/results/asap7/mlse_tile/base
TILE_STAMPS := $(TILE_WORK)/stamps
TILE_PLACED_ODB := $(TILE_RESULTS)/3_place.odb
TILE_ORFS = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory \
    -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TILE_CONFIG)

# The stages from the clock tree on read a configuration of their own, which
# adds to the first, so that their settings don't restart synthesis.
TILE_ROUTE_CONFIG := $(FLOW_DIR)/tile/config_route.mk
TILE_ORFS_LATE = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory \
    -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TILE_ROUTE_CONFIG)

# Stage inputs
TILE_COMMON_INPUTS = $(TILE_CONFIG) $(FLOW_DIR)/tile/sources.mk $(TILE_SDC_FILE)
TILE_SYNTH_INPUTS = $(TILE_COMMON_INPUTS) $(TILE_RTL_FILES) $(FLOW_DIR)/common/icg_lvt.v
TILE_FLOORPLAN_INPUTS = $(TILE_COMMON_INPUTS) $(FLOW_DIR)/tile/die_size.tcl \
    $(FLOW_DIR)/tile/pins.tcl $(FLOW_DIR)/tile/post_floorplan.tcl \
    $(FLOW_DIR)/tile/pdn.tcl $(FLOW_DIR)/common/scan.tcl
TILE_PLACE_INPUTS = $(TILE_COMMON_INPUTS) $(FLOW_DIR)/tile/post_global_place.tcl \
    $(FLOW_DIR)/common/scan.tcl $(FLOW_DIR)/tile/post_detail_place.tcl
TILE_LATE_INPUTS = $(TILE_COMMON_INPUTS) $(TILE_ROUTE_CONFIG) $(FLOW_DIR)/common/set_rc.tcl
TILE_CTS_INPUTS = $(TILE_LATE_INPUTS) $(FLOW_DIR)/common/post_cts.tcl $(FLOW_DIR)/tile/gated_trees.tcl
TILE_ROUTE_INPUTS = $(TILE_LATE_INPUTS) $(FLOW_DIR)/common/recover_power.tcl $(FLOW_DIR)/common/half_drive.tcl
TILE_FINAL_INPUTS = $(TILE_LATE_INPUTS)
TILE_PICTURE_INPUTS = $(FLOW_DIR)/common/picture.sh $(FLOW_DIR)/common/picture.py \
    $(FLOW_DIR)/common/write_def.tcl

# Content stamps
# $(1) stage, $(2) its inputs, $(3) the stamp of the stage before it
define content_stamp
$(TILE_STAMPS)/$(1).sha256: $(3) FORCE
	@mkdir -p $$(@D)
	@cd $(PROJECT_ROOT) && sha256sum $$(patsubst $(PROJECT_ROOT)/%,%,$(2)) $$(patsubst $(PROJECT_ROOT)/%,%,$(3)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "tile $(1): inputs changed"; fi
endef

$(eval $(call content_stamp,synth,$(TILE_SYNTH_INPUTS),))
$(eval $(call content_stamp,floorplan,$(TILE_FLOORPLAN_INPUTS),$(TILE_STAMPS)/synth.sha256))
$(eval $(call content_stamp,place,$(TILE_PLACE_INPUTS),$(TILE_STAMPS)/floorplan.sha256))
$(eval $(call content_stamp,cts,$(TILE_CTS_INPUTS),$(TILE_STAMPS)/place.sha256))
$(eval $(call content_stamp,route,$(TILE_ROUTE_INPUTS),$(TILE_STAMPS)/cts.sha256))
$(eval $(call content_stamp,final,$(TILE_FINAL_INPUTS),$(TILE_STAMPS)/route.sha256))
$(eval $(call content_stamp,picture,$(TILE_PICTURE_INPUTS),$(TILE_STAMPS)/place.sha256))

# Stages
.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-picture FORCE
FORCE:

tile-synth: $(TILE_RESULTS)/1_synth.odb
tile-floorplan: $(TILE_RESULTS)/2_floorplan.odb
tile-place: $(TILE_RESULTS)/3_place.odb
tile-cts: $(TILE_RESULTS)/4_cts.odb
tile-route: $(TILE_RESULTS)/5_route.odb
tile-final: $(TILE_RESULTS)/6_final.gds
tile-picture: $(PROJECT_ROOT)/runs/pictures/mlse_tile_placed.png

$(TILE_RESULTS)/1_synth.odb: $(TILE_STAMPS)/synth.sha256
	$(TILE_ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(TILE_RESULTS)/2_floorplan.odb: $(TILE_STAMPS)/floorplan.sha256 $(TILE_RESULTS)/1_synth.odb
	$(TILE_ORFS) do-floorplan

$(TILE_RESULTS)/3_place.odb: $(TILE_STAMPS)/place.sha256 $(TILE_RESULTS)/2_floorplan.odb
	$(TILE_ORFS) do-place

$(TILE_RESULTS)/4_cts.odb: $(TILE_STAMPS)/cts.sha256 $(TILE_RESULTS)/3_place.odb
	$(TILE_ORFS_LATE) do-cts

$(TILE_RESULTS)/5_route.odb: $(TILE_STAMPS)/route.sha256 $(TILE_RESULTS)/4_cts.odb
	$(TILE_ORFS_LATE) do-route

$(TILE_RESULTS)/6_final.gds: $(TILE_STAMPS)/final.sha256 $(TILE_RESULTS)/5_route.odb
	$(TILE_ORFS_LATE) do-finish do-gds

$(PROJECT_ROOT)/runs/pictures/mlse_tile_placed.png: $(TILE_STAMPS)/picture.sha256 $(TILE_RESULTS)/3_place.odb
	bash $(FLOW_DIR)/common/picture.sh $(TILE_RESULTS)/3_place.odb $(TILE_WORK)/picture $@

# Routed layout picture from the GDS
.PHONY: tile-picture-routed
tile-picture-routed: $(TILE_RESULTS)/6_final.gds
	mkdir -p $(PROJECT_ROOT)/runs/pictures
	$(PYTHON_EXE) $(FLOW_DIR)/common/gds_picture.py --gds $< --top-layer M6 \
	    --out $(PROJECT_ROOT)/runs/pictures/mlse_tile_routed.png

# Placed-stage timing report at the slow corner
.PHONY: tile-place-timing
tile-place-timing: $(TILE_RESULTS)/3_place.odb
	cd $(PROJECT_ROOT) && PLACE_ODB=$< openroad -exit -no_init -threads 8 \
	    $(FLOW_DIR)/tile/place_timing.tcl 2>&1 | tee $(TILE_WORK)/place_timing.log

# CI: the tile through global placement, in a variant of its own
# It fails on an unconstrained endpoint, a constraint that matches nothing
# (any STA-0xxx warning in the logs), an illegal placement, an unconnected
# supply, and on the floorplan and scan checks.
TILE_CI_RESULTS := $(TILE_WORK)/results/asap7/mlse_tile/ci
TILE_CI_LOGS := $(TILE_WORK)/logs/asap7/mlse_tile/ci

.PHONY: ci-tile-place
ci-tile-place:
	rm -rf $(TILE_CI_RESULTS) $(TILE_CI_LOGS)
	$(TILE_ORFS) FLOW_VARIANT=ci do-yosys-canonicalize do-yosys do-1_synth do-floorplan \
	    do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	cd $(PROJECT_ROOT) && CI_GRID_ONLY=1 CI_ODB=$(TILE_CI_RESULTS)/3_3_place_gp.odb openroad -exit -no_init -threads 8 \
	    $(FLOW_DIR)/common/ci_checks.tcl 2>&1 | tee $(TILE_CI_LOGS)/ci_checks.log
	@if grep -n 'STA-0' $(TILE_CI_LOGS)/*.log; then \
	    echo "ci-tile-place: STA warnings above (a constraint matches nothing or is ignored)"; exit 1; fi
	grep -q '^ci_checks: pass$$' $(TILE_CI_LOGS)/ci_checks.log
	$(PYTHON_EXE) $(FLOW_DIR)/check_floorplan.py --level tile --config $(TILE_CONFIG) \
	    --results $(TILE_CI_RESULTS) --logs $(TILE_CI_LOGS) --odb 3_3_place_gp.odb

# Floorplan and scan checks
.PHONY: check-floorplan check-floorplan-selftest
check-floorplan: $(TILE_RESULTS)/3_place.odb
	$(PYTHON_EXE) $(FLOW_DIR)/check_floorplan.py --level tile --config $(TILE_CONFIG) \
	    --results $(TILE_RESULTS) --logs $(TILE_WORK)/logs/asap7/mlse_tile/base --odb 3_place.odb

check-floorplan-selftest: $(TILE_RESULTS)/3_place.odb
	$(PYTHON_EXE) $(FLOW_DIR)/check_floorplan.py --selftest --level tile --config $(TILE_CONFIG) \
	    --results $(TILE_RESULTS) --logs $(TILE_WORK)/logs/asap7/mlse_tile/base --odb 3_place.odb \
	    --scratch $(TILE_WORK)/selftest
