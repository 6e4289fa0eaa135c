# Top build stages
#
#   make -f flow/top.mk top-final                          with views of the placed tile
#   make -f flow/top.mk top-final TILE_VIEW_STAGE=6_final  with views of the routed tile
#
# Each stage restarts from the previous stage's saved database. A stage is
# redone when the content of its inputs changes: every stage keeps a SHA-256
# stamp of its inputs (and of the stage before it) under build/flow/top/stamps,
# which is rewritten only when the hash differs, so new file dates alone rerun
# nothing. The tile's views are stamped the same way, in their own folder.

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_PROJECT_ROOT := $(abspath $(TOP_FLOW_DIR)/..)
export FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3

# Tile views come from this stage of the tile's own run.
TILE_VIEW_STAGE ?= 3_place
TILE_VIEW_RESULTS ?= $(TOP_PROJECT_ROOT)/build/flow/tile/results/asap7/mlse_tile/base
TILE_VIEW_SDC ?= $(TOP_PROJECT_ROOT)/constraints/mlse_tile.sdc
TILE_VIEW_ODB = $(TILE_VIEW_RESULTS)/$(TILE_VIEW_STAGE).odb
# Only the routed tile has a GDS. The name is fixed rather than found, because
# in a build from scratch the file is written after make has read this file.
TILE_VIEW_GDS = $(if $(filter 6_final,$(TILE_VIEW_STAGE)),$(TILE_VIEW_RESULTS)/6_final.gds)

include $(TOP_FLOW_DIR)/top/sources.mk

TOP_CONFIG := $(TOP_FLOW_DIR)/top/config.mk
TOP_WORK := $(TOP_PROJECT_ROOT)/build/flow/top
TOP_RESULTS := $(TOP_WORK)/results/asap7/mlse_top/base
TOP_LOGS := $(TOP_WORK)/logs/asap7/mlse_top/base
TOP_STAMPS := $(TOP_WORK)/stamps

# The thread count is fixed, so that runs repeat exactly.
TOP_THREADS := 6
TOP_ORFS = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) --no-print-directory \
    -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
    TILE_VIEW_STAGE=$(TILE_VIEW_STAGE) TOP_TILE_GDS=$(TILE_VIEW_GDS)
TOP_OPENROAD = openroad -exit -no_init -threads $(TOP_THREADS)

TOP_VIEW_FILES = $(addprefix $(TOP_TILE_VIEWS)/, mlse_tile.lef \
    mlse_tile_slow.lib mlse_tile_typical.lib mlse_tile_fast.lib)
TOP_VIEW_STAMP = $(TOP_TILE_VIEWS)/views.sha256

# Stage inputs
# Synthesis sees the tile only as a black box, so it takes the LEF (the pins)
# and leaves the Liberty views to the floorplan, which is the first stage
# that times the tile.
TOP_COMMON_INPUTS = $(TOP_CONFIG) $(TOP_FLOW_DIR)/top/sources.mk $(TOP_SDC_FILE)
TOP_SYNTH_INPUTS = $(TOP_COMMON_INPUTS) $(TOP_RTL_FILES) $(TOP_FLOW_DIR)/common/icg_lvt.v \
    $(TOP_TILE_VIEWS)/mlse_tile.lef
TOP_FLOORPLAN_INPUTS = $(TOP_COMMON_INPUTS) $(TOP_VIEW_FILES) $(TOP_FLOW_DIR)/top/set_rc.tcl \
    $(addprefix $(TOP_FLOW_DIR)/top/, geometry.tcl outline.tcl pins.tcl \
    post_floorplan.tcl macros.tcl blockages.tcl pdn.tcl) $(TOP_FLOW_DIR)/common/scan.tcl
TOP_PLACE_INPUTS = $(TOP_COMMON_INPUTS) $(addprefix $(TOP_FLOW_DIR)/top/, \
    pre_global_place.tcl post_global_place.tcl geometry.tcl scan_enable.tcl relays.tcl gated_sinks.tcl) \
    $(TOP_FLOW_DIR)/common/scan.tcl
TOP_CTS_INPUTS = $(TOP_COMMON_INPUTS) $(addprefix $(TOP_FLOW_DIR)/top/, \
    config_cts.mk pre_cts.tcl post_cts.tcl clock_sinks.tcl clock_tree.tcl geometry.tcl clone_names.tcl \
    trial_route_repair.tcl config_route.mk pre_global_route.tcl detour_buffers.tcl detour_plan.py) \
    $(TOP_FLOW_DIR)/common/half_drive.tcl
TOP_ROUTE_INPUTS = $(TOP_COMMON_INPUTS) $(addprefix $(TOP_FLOW_DIR)/top/, config_route.mk \
    pre_global_route.tcl route_fix.tcl)
TOP_FINAL_INPUTS = $(TOP_COMMON_INPUTS) $(TILE_VIEW_GDS) $(addprefix $(TOP_FLOW_DIR)/top/, config_final.mk eco_vt.tcl)
TOP_PICTURE_INPUTS = $(TOP_FLOW_DIR)/common/picture.sh $(TOP_FLOW_DIR)/common/picture.py \
    $(TOP_FLOW_DIR)/common/write_def.tcl $(TOP_FLOW_DIR)/top/picture_units.json

# Content stamps
# $(1) stamp file, $(2) its inputs, $(3) the stamp of the stage before it
define top_content_stamp
$(1): $(2) $(3) FORCE
	@mkdir -p $$(@D)
	@cd $(TOP_PROJECT_ROOT) && sha256sum $$(patsubst $(TOP_PROJECT_ROOT)/%,%,$(2) $(3)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else \
	    echo "top $$(notdir $$(basename $$@)): inputs changed"; \
	    if [ -f $$@ ]; then diff $$@ $$@.new | sed -n 's/^> [0-9a-f]*  /    /p'; fi; \
	    mv $$@.new $$@; fi
endef

# The view writer reads the derates on the view from the top's SDC
$(eval $(call top_content_stamp,$(TOP_VIEW_STAMP),$(TILE_VIEW_ODB) $(TILE_VIEW_SDC) $(TOP_FLOW_DIR)/top/tile_views.tcl $(TOP_PROJECT_ROOT)/constraints/mlse_top.sdc,))
$(eval $(call top_content_stamp,$(TOP_STAMPS)/synth.sha256,$(TOP_SYNTH_INPUTS),))
$(eval $(call top_content_stamp,$(TOP_STAMPS)/floorplan.sha256,$(TOP_FLOORPLAN_INPUTS),$(TOP_STAMPS)/synth.sha256))
$(eval $(call top_content_stamp,$(TOP_STAMPS)/place.sha256,$(TOP_PLACE_INPUTS),$(TOP_STAMPS)/floorplan.sha256))
$(eval $(call top_content_stamp,$(TOP_STAMPS)/cts.sha256,$(TOP_CTS_INPUTS),$(TOP_STAMPS)/place.sha256))
$(eval $(call top_content_stamp,$(TOP_STAMPS)/route.sha256,$(TOP_ROUTE_INPUTS),$(TOP_STAMPS)/cts.sha256))
$(eval $(call top_content_stamp,$(TOP_STAMPS)/final.sha256,$(TOP_FINAL_INPUTS),$(TOP_STAMPS)/route.sha256))
$(eval $(call top_content_stamp,$(TOP_STAMPS)/picture.sha256,$(TOP_PICTURE_INPUTS),$(TOP_STAMPS)/final.sha256))

.PHONY: top-tile-views top-synth top-floorplan top-place top-cts top-route top-final \
    top-place-timing top-final-timing top-clock-report top-picture top-picture-routed top-targets FORCE
FORCE:

top-tile-views: $(TOP_VIEW_FILES)
top-synth: $(TOP_RESULTS)/1_synth.odb
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.gds
top-picture: $(TOP_PROJECT_ROOT)/runs/pictures/mlse_top_placed.png
top-picture-routed: $(TOP_WORK)/picture/mlse_top_routed.png

# Tile views
# One session a corner, the three at once with two threads each. A database
# with a tree is timed with propagated clocks, and a routed one is extracted.
TILE_VIEW_TREE = $(if $(filter 4_% 5_% 6_%,$(TILE_VIEW_STAGE)),1,0)
TILE_VIEW_ROUTED = $(if $(filter 5_2% 5_3% 5_route 6_%,$(TILE_VIEW_STAGE)),1,0)

$(TOP_VIEW_FILES) &: $(TOP_VIEW_STAMP)
	mkdir -p $(TOP_TILE_VIEWS)
	rm -f $(TOP_VIEW_FILES)
	for corner in slow typical fast; do \
	    TILE_CORNER=$$corner TILE_VIEWS=$(TOP_TILE_VIEWS) TILE_ODB=$(TILE_VIEW_ODB) TILE_SDC=$(TILE_VIEW_SDC) \
	    TILE_TREE=$(TILE_VIEW_TREE) TILE_ROUTED=$(TILE_VIEW_ROUTED) \
	    openroad -exit -no_init -threads 2 $(TOP_FLOW_DIR)/top/tile_views.tcl > $(TOP_TILE_VIEWS)/$$corner.log 2>&1 & \
	done; \
	wait; status=0; \
	for corner in slow typical fast; do \
	    grep -q '^tile_views: done' $(TOP_TILE_VIEWS)/$$corner.log || { tail -20 $(TOP_TILE_VIEWS)/$$corner.log; status=1; }; \
	done; \
	if [ $$status != 0 ]; then rm -f $(TOP_VIEW_FILES); exit 1; fi
	ls -l $(TOP_VIEW_FILES)

# Stages
$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth.sha256
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan.sha256 $(TOP_RESULTS)/1_synth.odb
	$(TOP_ORFS) do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/place.sha256 $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_ORFS) do-place

$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts.sha256 $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) do-cts

# Global route stops on any overflow (the flow's default), so detailed routing
# starts only from an overflow-free guide.
$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/route.sha256 $(TOP_RESULTS)/4_cts.odb
	$(TOP_ORFS) do-route

$(TOP_RESULTS)/6_final.gds: $(TOP_STAMPS)/final.sha256 $(TOP_RESULTS)/5_route.odb
	$(TOP_ORFS) do-finish do-gds

# Placed timing at the slow corner with the tile's timing view
top-place-timing: $(TOP_RESULTS)/3_place.odb
	cd $(TOP_PROJECT_ROOT) && PLACE_ODB=$< TILE_VIEWS=$(TOP_TILE_VIEWS) \
	    $(TOP_OPENROAD) $(TOP_FLOW_DIR)/top/place_timing.tcl 2>&1 | tee $(TOP_WORK)/place_timing.log

# Routed timing, one session for each mode and corner
top-final-timing: $(TOP_RESULTS)/6_final.gds
	for mode in func shift; do for corner in slow fast; do \
	    cd $(TOP_PROJECT_ROOT) && FINAL_ODB=$(TOP_RESULTS)/6_final.odb FINAL_SPEF=$(TOP_RESULTS)/6_final.spef \
	    TILE_VIEWS=$(TOP_TILE_VIEWS) SIGNOFF_MODE=$$mode TIMING_CORNER=$$corner \
	    $(TOP_OPENROAD) $(TOP_FLOW_DIR)/top/final_timing.tcl 2>&1 | grep -v '^\[WARNING STA-1212' \
	    > $(TOP_WORK)/final_timing_$${mode}_$$corner.log || exit 1; \
	    grep -A3 '^mode' $(TOP_WORK)/final_timing_$${mode}_$$corner.log; \
	done; done

# Clock latency at the SRAMs, the tiles and the top's flops, one session a corner
top-clock-report: $(TOP_RESULTS)/4_cts.odb
	for corner in slow typical fast; do \
	    cd $(TOP_PROJECT_ROOT) && CLOCK_ODB=$(if $(CLOCK_ODB),$(CLOCK_ODB),$<) CLOCK_CORNER=$$corner \
	    TILE_VIEWS=$(TOP_TILE_VIEWS) $(TOP_OPENROAD) $(TOP_FLOW_DIR)/top/clock_report.tcl \
	    > $(TOP_WORK)/clock_report_$$corner.log 2>&1 || { tail -20 $(TOP_WORK)/clock_report_$$corner.log; exit 1; }; \
	    grep -A12 '^clock latency' $(TOP_WORK)/clock_report_$$corner.log; \
	done

$(TOP_PROJECT_ROOT)/runs/pictures/mlse_top_placed.png: $(TOP_RESULTS)/3_place.odb \
    $(TOP_FLOW_DIR)/common/picture.sh
	bash $(TOP_FLOW_DIR)/common/picture.sh $< $(TOP_WORK)/picture $@

$(TOP_WORK)/picture/mlse_top_routed.png: $(TOP_STAMPS)/picture.sha256 $(TOP_RESULTS)/6_final.gds
	PICTURE_LEFS="$(TOP_TILE_VIEWS)/mlse_tile.lef $(addprefix $(FLOW_HOME)/platforms/asap7/lef/, \
	    fakeram_256x64.lef fakeram7_256x32.lef fakeram7_64x28.lef)" \
	    bash $(TOP_FLOW_DIR)/common/picture.sh $(TOP_RESULTS)/6_final.odb $(TOP_WORK)/picture $@ \
	    $(TOP_FLOW_DIR)/top/picture_units.json

# Floorplan facts for the floorplan check, from the placed database
top-targets: $(TOP_RESULTS)/3_place.odb
	cd $(TOP_PROJECT_ROOT) && TARGETS_ODB=$< TARGETS_JSON=$(TOP_FLOW_DIR)/top/floorplan_targets.json \
	    $(TOP_OPENROAD) $(TOP_FLOW_DIR)/top/write_targets.tcl

# Supply feed points for sign-off's drop analysis, from the floorplan's M9
# straps, spliced into signoff/mlse_top.toml in place of its sources.VDD and
# sources.VSS arrays; the other keys of [power] stay as they are
.PHONY: top-bumps
top-bumps: $(TOP_RESULTS)/2_floorplan.odb
	BUMP_ODB=$< BUMP_OUT=$(TOP_WORK)/bump_sources.toml \
	    $(TOP_OPENROAD) $(TOP_FLOW_DIR)/top/bump_sources.tcl > $(TOP_WORK)/bump_sources.log 2>&1 \
	    || { tail -20 $(TOP_WORK)/bump_sources.log; exit 1; }
	$(PYTHON_EXE) -c 'import sys; toml, rows = sys.argv[1:]; text = open(toml).read(); \
	    start = text.index("\nsources.VDD = [\n") + 1; \
	    end = text.index("\n]\n", text.index("\nsources.VSS = [\n")) + 3; \
	    open(toml, "w").write(text[:start] + "".join(l for l in open(rows) if not l.startswith("#")) + text[end:])' \
	    $(TOP_PROJECT_ROOT)/signoff/mlse_top.toml $(TOP_WORK)/bump_sources.toml
	grep -c '"M9"' $(TOP_PROJECT_ROOT)/signoff/mlse_top.toml

# Flow self-test of the scan output drive and the single-driver check
.PHONY: scan-selftest
scan-selftest:
	cd $(TOP_PROJECT_ROOT) && openroad -exit -no_init -threads 1 flow/common/scan_selftest.tcl

# The view writer's derate checks on bad inputs: copies of the top's SDC with
# the view's late derate at 1.05 (too little for the late end) and its early
# derate at 0.95 (too much for the early end), each written for the slow
# corner from the routed tile. Both must stop with their error.
TILE_VIEWS_SELFTEST = $(TOP_WORK)/tile_views_selftest
.PHONY: tile-views-selftest
tile-views-selftest: $(TILE_VIEW_RESULTS)/6_final.odb
	rm -rf $(TILE_VIEWS_SELFTEST) && mkdir -p $(TILE_VIEWS_SELFTEST)/late $(TILE_VIEWS_SELFTEST)/early
	sed 's/-late -cell_delay 1.10 $$tile_cells/-late -cell_delay 1.05 $$tile_cells/' \
	    $(TOP_PROJECT_ROOT)/constraints/mlse_top.sdc > $(TILE_VIEWS_SELFTEST)/late/mlse_top.sdc
	sed 's/-early -cell_delay 0.905 $$tile_cells/-early -cell_delay 0.95 $$tile_cells/' \
	    $(TOP_PROJECT_ROOT)/constraints/mlse_top.sdc > $(TILE_VIEWS_SELFTEST)/early/mlse_top.sdc
	for case in late early; do \
	    ! cmp -s $(TOP_PROJECT_ROOT)/constraints/mlse_top.sdc $(TILE_VIEWS_SELFTEST)/$$case/mlse_top.sdc \
	        || { echo "tile-views-selftest: the $$case copy equals the SDC"; exit 1; }; \
	    TILE_CORNER=slow TILE_VIEWS=$(TILE_VIEWS_SELFTEST)/$$case TILE_ODB=$(TILE_VIEW_RESULTS)/6_final.odb \
	    TILE_SDC=$(TILE_VIEW_SDC) TILE_TREE=1 TILE_ROUTED=1 TILE_VIEW_TOP_SDC=$(TILE_VIEWS_SELFTEST)/$$case/mlse_top.sdc \
	    openroad -exit -no_init -threads 2 $(TOP_FLOW_DIR)/top/tile_views.tcl > $(TILE_VIEWS_SELFTEST)/$$case.log 2>&1 & \
	done; wait; status=0; \
	for case in late:FLW-0983 early:FLW-0993; do \
	    name=$${case%%:*}; error=$${case#*:}; \
	    if grep -q "ERROR $$error" $(TILE_VIEWS_SELFTEST)/$$name.log && ! grep -q '^tile_views: done' $(TILE_VIEWS_SELFTEST)/$$name.log; then \
	        echo "tile-views-selftest: $$name derate copy stopped with $$error, as it must"; \
	    else echo "tile-views-selftest: FAIL, $$name derate copy did not stop with $$error"; status=1; fi; \
	done; exit $$status
