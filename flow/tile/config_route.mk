# mlse_tile on ASAP7: clock tree, routing and finishing

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Parasitic estimates
export SET_RC_TCL = $(FLOW_COMMON)/set_rc.tcl

# Clock tree
# The trunk keeps BUFx12 for the wire RC of its long branches; the leaves,
# which drive about ten flops each over a few um, are BUFx4f. On the placed
# tile of release 1.1 this cut the clock buffers' power at TT from 3.7 to
# 2.5 mW for the same insertion delay, and the worst clock slew at SS rose
# from 21 to 32 ps (runs/power.rst, Clock tree).
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L \
    -sink_clustering_buffer BUFx4f_ASAP7_75t_L

# Power recovery after global route's setup repair, keeping 15 ps of setup
# slack on the estimates (the routed tile's slack came out 4.6 ps below the
# global-route estimate in release 1.1)
export POST_GLOBAL_ROUTE_TCL = $(FLOW_COMMON)/recover_power.tcl
export MLSE_RECOVER_MARGIN = 15
export MLSE_RECOVER_PERCENT = 100
# Half-drive twins for every cell that keeps positive setup slack beyond the
# margin (half_drive.tcl). On rel-1.2's tile at global route this swapped
# 16,428 cells, setup repair then sized 58 back up, and the tile drew 1.8 mW
# less at full load (22.39 to 20.59 mW at TT on placement parasitics, run
# power-e3).
export MLSE_HALF_DRIVE_SLACK = 0

# Gated clock trees brought to the ungated registers' latency after the tree
export MLSE_GATED_TREES_TCL = $(FLOW_TILE)/gated_trees.tcl
export MLSE_GATE_DELAY_CELL = BUFx4_ASAP7_75t_L
export MLSE_GATE_TOLERANCE = 8.0

