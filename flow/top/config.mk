# mlse_top on ASAP7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_COMMON := $(PROJECT_ROOT)/flow/common
FLOW_TOP := $(PROJECT_ROOT)/flow/top

export DESIGN_NAME = mlse_top
export DESIGN_NICKNAME = mlse_top
export PLATFORM = asap7
export WORK_HOME = $(PROJECT_ROOT)/build/flow/top
# The thread count is fixed, so that runs repeat exactly.
export NUM_CORES = 6

# Sources and constraints
include $(FLOW_TOP)/sources.mk
export VERILOG_FILES = $(TOP_RTL_FILES) $(FLOW_COMMON)/icg_lvt.v
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(TOP_SDC_FILE)
export MLSE_SDC_FILE = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1054

# Macros
# The tile is a black box by its Liberty view. The SRAMs have a single
# typical view, which serves both corners.
SRAM_NAMES = fakeram_256x64 fakeram7_256x32 fakeram7_64x28
SRAM_LEFS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
SRAM_LIBS = $(foreach name,$(SRAM_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(TOP_TILE_VIEWS)/mlse_tile.lef
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(TOP_TILE_VIEWS)/mlse_tile_slow.lib

# Libraries and corners, as the tile
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TOP_TILE_VIEWS)/mlse_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(TOP_TILE_VIEWS)/mlse_tile_fast.lib
export LAYER_PARASITICS_FILE = $(FLOW_TOP)/set_rc.tcl

# Layout of the tile
# Until the tile is routed its views come from an earlier stage, which has no
# GDS, and the merge then leaves the tile's cell empty.
TOP_TILE_GDS ?=
ifneq ($(TOP_TILE_GDS),)
export ADDITIONAL_GDS = $(TOP_TILE_GDS)
export GDS_ALLOW_EMPTY = fakeram.*
else
export GDS_ALLOW_EMPTY = fakeram.*|mlse_tile
endif

# The platform assigns DONT_USE_CELLS with '=', so the list is fixed here by
# override. DFFHQx4 has no scan twin and would otherwise take every flop.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t*

# Synthesis
export DFF_LIB_FILE = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_REPEATABLE_BUILD = 1

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_TOP)/outline.tcl
export FOOTPRINT_TCL = $(FLOW_TOP)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_TOP)/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_TOP)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_TOP)/blockages.tcl
# One-track blockages on M3 and M5 along each tile's west edge, where a
# via's enclosure on the last track misses the spacing to the tile's
# obstruction (blockages.tcl)
export TOP_WEST_TRACK_BLOCKAGE ?= 1
export PDN_TCL = $(FLOW_TOP)/pdn.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.60
# A feed net into six tiles came out at 95.5 fF routed against 92.2 fF, from
# 86.9 fF estimated at placement, so repair keeps 15% in hand.
export CAP_MARGIN = 15
# The timing-driven placer's buffering stays virtual: buffers that it kept
# in top-a9's first try were chosen while the cells were still clumped, and
# strung a relay's net across half the die (resize then buffers the placed
# design, with the relays where they are).
export GPL_KEEP_OVERFLOW = 0
export PRE_GLOBAL_PLACE_TCL = $(FLOW_TOP)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_TOP)/post_global_place.tcl
# A flop behind a clock gate farther than this from its gate (Manhattan, um)
# is moved beside it after global placement (gated_sinks.tcl). On release
# 1.2's global placement the step moves tbl_entry[4] (304.4 um from the
# adaptation unit's broadcast gate) and tbl_index[4] (105.5 um); the gate's
# other 22 flops are within 100 um.
export TOP_GATED_SINK_UM = 100

# Clock tree and repair, in a file of its own so that a change there reruns
# the flow from the clock tree only
include $(FLOW_TOP)/config_cts.mk
include $(FLOW_TOP)/config_route.mk
include $(FLOW_TOP)/config_final.mk
