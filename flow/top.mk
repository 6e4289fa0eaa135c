# Top build stages
#
#   make -f flow/top.mk top-place top-place-timing top-picture
#
# Each stage restarts from the previous stage's saved database and reruns when
# its scripts, the RTL, the SDC or the tile views are newer than its result.

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_PROJECT_ROOT := $(abspath $(TOP_FLOW_DIR)/..)
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3

include $(TOP_FLOW_DIR)/top/sources.mk

TOP_CONFIG := $(TOP_FLOW_DIR)/top/config.mk
TOP_WORK := $(TOP_PROJECT_ROOT)/build/flow/top
TOP_RESULTS := $(TOP_WORK)/results/asap7/mlse_top/base
TOP_LOGS := $(TOP_WORK)/logs/asap7/mlse_top/base
TOP_ORFS = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory \
    -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG)
TOP_OPENROAD = openroad -exit -no_init -threads 8

# Tile views come from this stage of the tile's own run.
TILE_VIEW_STAGE ?= 3_place
TILE_VIEW_RESULTS ?= $(TOP_PROJECT_ROOT)/build/flow/tile/results/asap7/mlse_tile/base
TILE_VIEW_SDC ?= $(TOP_PROJECT_ROOT)/constraints/mlse_tile.sdc

TOP_COMMON_INPUTS = $(TOP_CONFIG) $(TOP_FLOW_DIR)/top/sources.mk $(TOP_SDC_FILE) \
    $(TOP_TILE_VIEWS)/mlse_tile.lef
TOP_SYNTH_INPUTS = $(TOP_COMMON_INPUTS) $(TOP_RTL_FILES) $(TOP_FLOW_DIR)/common/icg_lvt.v
TOP_FLOORPLAN_INPUTS = $(addprefix $(TOP_FLOW_DIR)/top/, geometry.tcl outline.tcl pins.tcl \
    post_floorplan.tcl macros.tcl blockages.tcl pdn.tcl) $(TOP_FLOW_DIR)/common/scan.tcl
TOP_PLACE_INPUTS = $(TOP_FLOW_DIR)/top/post_global_place.tcl $(TOP_FLOW_DIR)/common/scan.tcl

.PHONY: top-tile-views top-synth top-floorplan top-place top-cts top-route top-final \
    top-place-timing top-picture top-targets

top-tile-views: $(TOP_TILE_VIEWS)/mlse_tile.lef
top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.gds
top-picture: $(TOP_PROJECT_ROOT)/runs/pictures/mlse_top_placed.png

# Tile abstract and timing views, one session per corner
$(TOP_TILE_VIEWS)/mlse_tile.lef: $(TILE_VIEW_RESULTS)/$(TILE_VIEW_STAGE).odb $(TILE_VIEW_SDC) \
    $(TOP_FLOW_DIR)/top/tile_views.tcl
	mkdir -p $(TOP_TILE_VIEWS)
	for corner in slow typical fast; do \
	    TILE_CORNER=$$corner TILE_VIEWS=$(TOP_TILE_VIEWS) TILE_ODB=$< TILE_SDC=$(TILE_VIEW_SDC) \
	    $(TOP_OPENROAD) $(TOP_FLOW_DIR)/top/tile_views.tcl > $(TOP_TILE_VIEWS)/$$corner.log 2>&1 \
	    || { tail -20 $(TOP_TILE_VIEWS)/$$corner.log; exit 1; }; \
	done
	touch $@

# Stages
$(TOP_RESULTS)/1_synth.odb: $(TOP_SYNTH_INPUTS)
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_COMMON_INPUTS) $(TOP_FLOORPLAN_INPUTS)
	$(TOP_ORFS) do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_PLACE_INPUTS)
	$(TOP_ORFS) do-place

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_FLOW_DIR)/common/post_cts.tcl
	$(TOP_ORFS) do-cts

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/4_cts.odb
	$(TOP_ORFS) do-route

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/5_route.odb
	$(TOP_ORFS) do-finish do-gds

# Placed timing at the slow corner with the tile's timing view
top-place-timing: $(TOP_RESULTS)/3_place.odb
	cd $(TOP_PROJECT_ROOT) && PLACE_ODB=$< TILE_VIEWS=$(TOP_TILE_VIEWS) \
	    $(TOP_OPENROAD) $(TOP_FLOW_DIR)/top/place_timing.tcl 2>&1 | tee $(TOP_WORK)/place_timing.log

$(TOP_PROJECT_ROOT)/runs/pictures/mlse_top_placed.png: $(TOP_RESULTS)/3_place.odb \
    $(TOP_FLOW_DIR)/common/picture.sh
	bash $(TOP_FLOW_DIR)/common/picture.sh $< $(TOP_WORK)/picture $@

# Floorplan facts for the floorplan check, from the placed database
top-targets: $(TOP_RESULTS)/3_place.odb
	cd $(TOP_PROJECT_ROOT) && TARGETS_ODB=$< TARGETS_JSON=$(TOP_FLOW_DIR)/top/floorplan_targets.json \
	    $(TOP_OPENROAD) $(TOP_FLOW_DIR)/top/write_targets.tcl
