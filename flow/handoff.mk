# Hand-off views of the tile and the top, in build/handoff/<level>/
# Run from the repository's root, as make handoff or make -f flow/handoff.mk handoff.

# Sources
HANDOFF_TILE_RESULTS ?= build/flow/tile/results/asap7/mlse_tile/base
HANDOFF_TOP_RESULTS ?= build/flow/top/results/asap7/mlse_top/base
HANDOFF_TILE_SIGNOFF ?= build/signoff/mlse_tile
HANDOFF_TOP_SIGNOFF ?= build/signoff/mlse_top

FLOW_HOME ?= /opt/orfs/flow
HANDOFF_DIR ?= build/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
HANDOFF_CORNERS = slow typical fast
HANDOFF_SRAM_LIBS = $(addprefix $(FLOW_HOME)/platforms/asap7/lib/NLDM/, \
    fakeram_256x64.lib fakeram7_256x32.lib fakeram7_64x28.lib)

.PHONY: handoff handoff-tile handoff-top handoff-selftest

# The flow's results are checked in the recipes and never named as
# prerequisites, so that a hand-off cannot start a flow stage.
handoff_sources = $(addprefix $(1)/6_final.,odb gds) $(addprefix $(2)/parasitics/,SS.spef TT.spef FF.spef) \
    $(2)/timing/func/SS/effective.sdc $(2)/timing/shift/SS/effective.sdc $(2)/report.json
handoff_need = for file in $(1); do test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; done

# $(1) level, $(2) script, $(3) log: the log's tail unless the script got to its end
handoff_done = grep -q '^$(2): done' $(HANDOFF_WORK)/$(1)/$(3).log || { tail -20 $(HANDOFF_WORK)/$(1)/$(3).log; exit 1; }

# $(1) level, $(2) results, $(3) sign-off run
handoff_copies = cp $(2)/6_final.gds $(HANDOFF_DIR)/$(1)/$(1).gds && \
    for corner in SS TT FF; do cp $(3)/parasitics/$$corner.spef $(HANDOFF_DIR)/$(1)/$(1)_$$corner.spef || exit 1; done && \
    for mode in func shift; do cp $(3)/timing/$$mode/SS/effective.sdc $(HANDOFF_DIR)/$(1)/$(1)_$$mode.sdc || exit 1; done

handoff: handoff-top
	cat $(HANDOFF_DIR)/manifest.txt

# Tile views by the top flow's own script
handoff-tile:
	@$(call handoff_need,$(call handoff_sources,$(HANDOFF_TILE_RESULTS),$(HANDOFF_TILE_SIGNOFF)))
	rm -rf $(HANDOFF_DIR)/mlse_tile $(HANDOFF_WORK)/mlse_tile $(HANDOFF_DIR)/manifest.txt
	mkdir -p $(HANDOFF_DIR)/mlse_tile $(HANDOFF_WORK)/mlse_tile
	for corner in $(HANDOFF_CORNERS); do \
	    TILE_CORNER=$$corner TILE_VIEWS=$(HANDOFF_WORK)/mlse_tile TILE_ODB=$(HANDOFF_TILE_RESULTS)/6_final.odb \
	    TILE_SDC=constraints/mlse_tile.sdc TILE_TREE=1 TILE_ROUTED=1 \
	    openroad -exit -no_init -threads 1 flow/top/tile_views.tcl > $(HANDOFF_WORK)/mlse_tile/$$corner.log 2>&1 & \
	done; wait; \
	for corner in $(HANDOFF_CORNERS); do $(call handoff_done,mlse_tile,tile_views,$$corner); done
	NETLIST_DESIGN=mlse_tile NETLIST_ODB=$(HANDOFF_TILE_RESULTS)/6_final.odb NETLIST_DIR=$(HANDOFF_DIR)/mlse_tile \
	    NETLIST_MACRO_LIBS= NETLIST_LEF=0 \
	    NETLIST_SPEFS="$(addprefix $(HANDOFF_TILE_SIGNOFF)/parasitics/,SS.spef TT.spef FF.spef)" \
	    openroad -exit -no_init -threads 1 flow/handoff/netlists.tcl > $(HANDOFF_WORK)/mlse_tile/netlists.log 2>&1; \
	    $(call handoff_done,mlse_tile,netlists,netlists)
	cp $(HANDOFF_WORK)/mlse_tile/mlse_tile.lef $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/mlse_tile/mlse_tile_%.lib) \
	    $(HANDOFF_DIR)/mlse_tile/
	$(call handoff_copies,mlse_tile,$(HANDOFF_TILE_RESULTS),$(HANDOFF_TILE_SIGNOFF))
	tclsh flow/handoff/manifest.tcl $(HANDOFF_DIR) $(HANDOFF_TILE_RESULTS) $(HANDOFF_TILE_SIGNOFF)

# Top views read the tile views just written
handoff-top: handoff-tile
	@$(call handoff_need,$(call handoff_sources,$(HANDOFF_TOP_RESULTS),$(HANDOFF_TOP_SIGNOFF)))
	rm -rf $(HANDOFF_DIR)/mlse_top $(HANDOFF_WORK)/mlse_top $(HANDOFF_DIR)/manifest.txt
	mkdir -p $(HANDOFF_DIR)/mlse_top $(HANDOFF_WORK)/mlse_top
	for corner in $(HANDOFF_CORNERS); do \
	    VIEW_CORNER=$$corner VIEW_DIR=$(HANDOFF_WORK)/mlse_top VIEW_ODB=$(HANDOFF_TOP_RESULTS)/6_final.odb \
	    VIEW_SDC=constraints/mlse_top.sdc VIEW_TILE_LIBS=$(HANDOFF_WORK)/mlse_tile \
	    openroad -exit -no_init -threads 1 flow/handoff/top_views.tcl > $(HANDOFF_WORK)/mlse_top/$$corner.log 2>&1 & \
	done; wait; \
	for corner in $(HANDOFF_CORNERS); do $(call handoff_done,mlse_top,top_views,$$corner); done
	NETLIST_DESIGN=mlse_top NETLIST_ODB=$(HANDOFF_TOP_RESULTS)/6_final.odb NETLIST_DIR=$(HANDOFF_DIR)/mlse_top \
	    NETLIST_MACRO_LIBS="$(HANDOFF_SRAM_LIBS) $(HANDOFF_WORK)/mlse_tile/mlse_tile_slow.lib" NETLIST_LEF=1 \
	    NETLIST_SPEFS="$(addprefix $(HANDOFF_TOP_SIGNOFF)/parasitics/,SS.spef TT.spef FF.spef)" \
	    openroad -exit -no_init -threads 1 flow/handoff/netlists.tcl > $(HANDOFF_WORK)/mlse_top/netlists.log 2>&1; \
	    $(call handoff_done,mlse_top,netlists,netlists)
	cp $(HANDOFF_CORNERS:%=$(HANDOFF_WORK)/mlse_top/mlse_top_%.lib) $(HANDOFF_DIR)/mlse_top/
	$(call handoff_copies,mlse_top,$(HANDOFF_TOP_RESULTS),$(HANDOFF_TOP_SIGNOFF))
	tclsh flow/handoff/manifest.tcl $(HANDOFF_DIR) $(HANDOFF_TILE_RESULTS) $(HANDOFF_TILE_SIGNOFF) \
	    $(HANDOFF_TOP_RESULTS) $(HANDOFF_TOP_SIGNOFF)

# Each check fails once on a wrong input, from the tile's hand-off
HANDOFF_SELFTEST = $(HANDOFF_DIR)/selftest

handoff-selftest:
	@$(call handoff_need,$(HANDOFF_DIR)/mlse_tile/mlse_tile.v $(call handoff_sources,$(HANDOFF_TILE_RESULTS),$(HANDOFF_TILE_SIGNOFF)))
	rm -rf $(HANDOFF_SELFTEST)
	mkdir -p $(HANDOFF_SELFTEST)/empty $(HANDOFF_SELFTEST)/layout $(HANDOFF_SELFTEST)/results $(HANDOFF_SELFTEST)/netlists
	cp -al $(HANDOFF_DIR)/mlse_tile $(HANDOFF_SELFTEST)/empty/
	cp -al $(HANDOFF_DIR)/mlse_tile $(HANDOFF_SELFTEST)/layout/
	rm $(HANDOFF_SELFTEST)/empty/mlse_tile/mlse_tile.v && touch $(HANDOFF_SELFTEST)/empty/mlse_tile/mlse_tile.v
	! tclsh flow/handoff/manifest.tcl $(HANDOFF_SELFTEST)/empty $(HANDOFF_TILE_RESULTS) $(HANDOFF_TILE_SIGNOFF) \
	    2> $(HANDOFF_SELFTEST)/empty.log
	grep 'mlse_tile.v is empty' $(HANDOFF_SELFTEST)/empty.log
	ln -s $(abspath $(HANDOFF_TILE_RESULTS))/6_final.gds $(HANDOFF_SELFTEST)/results/6_final.gds
	echo "another layout" > $(HANDOFF_SELFTEST)/results/6_final.odb
	! tclsh flow/handoff/manifest.tcl $(HANDOFF_SELFTEST)/layout $(HANDOFF_SELFTEST)/results $(HANDOFF_TILE_SIGNOFF) \
	    2> $(HANDOFF_SELFTEST)/layout.log
	grep 'did not read this .*6_final.odb' $(HANDOFF_SELFTEST)/layout.log
	awk '/^\*D_NET/ && !gone { skip = 1 } !skip { print } /^\*END/ && skip { skip = 0; gone = 1 }' \
	    $(HANDOFF_TILE_SIGNOFF)/parasitics/SS.spef > $(HANDOFF_SELFTEST)/one_net_less.spef
	NETLIST_DESIGN=mlse_tile NETLIST_ODB=$(HANDOFF_TILE_RESULTS)/6_final.odb NETLIST_DIR=$(HANDOFF_SELFTEST)/netlists \
	    NETLIST_MACRO_LIBS= NETLIST_LEF=0 NETLIST_SPEFS=$(HANDOFF_SELFTEST)/one_net_less.spef \
	    openroad -exit -no_init -threads 1 flow/handoff/netlists.tcl > $(HANDOFF_SELFTEST)/spef.log 2>&1; \
	    grep 'FLW-1214' $(HANDOFF_SELFTEST)/spef.log && ! grep -q '^netlists: done' $(HANDOFF_SELFTEST)/spef.log
	@echo "handoff-selftest: an empty file, another layout and a SPEF short of one net each fail"
