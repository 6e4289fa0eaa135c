# mlse_tile sources, shared by the tile's ORFS configuration and flow/flow.mk

TILE_SOURCE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TILE_RTL_FILES = $(addprefix $(TILE_SOURCE_ROOT)/rtl/, \
    mlse_pkg.sv mlse_clock_gate.sv mlse_branch_metric.sv mlse_acs.sv \
    mlse_slicer.sv mlse_stats_file.sv mlse_engine.sv mlse_tile.sv)
TILE_SDC_FILE = $(TILE_SOURCE_ROOT)/constraints/mlse_tile.sdc
