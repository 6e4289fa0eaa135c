# mlse_tile on ASAP7

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_COMMON := $(PROJECT_ROOT)/flow/common
FLOW_TILE := $(PROJECT_ROOT)/flow/tile

export DESIGN_NAME = mlse_tile
export DESIGN_NICKNAME = mlse_tile
export PLATFORM = asap7
export WORK_HOME = $(PROJECT_ROOT)/build/flow/tile
# The thread count is fixed, so that runs repeat exactly.
export NUM_CORES = 8

# Sources and constraints
include $(FLOW_TILE)/sources.mk
export VERILOG_FILES = $(TILE_RTL_FILES) $(FLOW_COMMON)/icg_lvt.v
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(TILE_SDC_FILE)
export MLSE_SDC_FILE = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1054

# Libraries and corners
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# The platform assigns DONT_USE_CELLS with '=', so the list is fixed here by
# override. DFFHQx4 has no scan twin and would otherwise take every flop.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t*

# Synthesis
export DFF_LIB_FILE = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export ADDER_MAP_FILE =
# No adder map and no ABC pass inside synth: plain gates give shorter placed
# paths than the kit's full adders, for more area.
export SYNTH_ARGS = -noabc
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_REPEATABLE_BUILD = 1

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_TILE)/die_size.tcl
export MLSE_UTILIZATION = 58
# Width over height: about 107 x 96.5 um, for a top outline of about 2.5:1
export MLSE_ASPECT = 1.11
# Our own pin placement runs as FOOTPRINT_TCL, which also stops ORFS from
# placing the pins again after global placement.
export FOOTPRINT_TCL = $(FLOW_TILE)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_TILE)/post_floorplan.tcl
export PDN_TCL = $(FLOW_TILE)/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.70
export POST_GLOBAL_PLACE_TCL = $(FLOW_TILE)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_TILE)/post_detail_place.tcl

# Clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_COMMON)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
