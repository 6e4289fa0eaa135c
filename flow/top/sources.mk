# mlse_top sources, shared by the top's ORFS configuration and flow/top.mk

TOP_SOURCE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_RTL_FILES = $(addprefix $(TOP_SOURCE_ROOT)/rtl/, \
    mlse_pkg.sv mlse_clock_gate.sv mlse_reset_sync.sv mlse_sync.sv \
    mlse_grid_counter.sv mlse_grid.sv mlse_grid_east.sv mlse_input_ram.sv mlse_input_buffer.sv \
    mlse_decision_ram.sv mlse_output_buffer.sv mlse_column_join.sv \
    mlse_entry_convert.sv mlse_table_ram.sv mlse_adaptation.sv \
    mlse_ring_node.sv mlse_ring_registers.sv mlse_ring.sv mlse_top.sv)
TOP_SDC_FILE = $(TOP_SOURCE_ROOT)/constraints/mlse_top.sdc

# Tile views, one folder for each stage of the tile that they are written from
TILE_VIEW_STAGE ?= 3_place
TOP_TILE_VIEWS = $(TOP_SOURCE_ROOT)/build/flow/top/tile_views/$(TILE_VIEW_STAGE)
