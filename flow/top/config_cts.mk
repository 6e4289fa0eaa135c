# mlse_top clock tree and repair settings, included by config.mk

# Clock tree and repair
# The tree builder clocks the top's flops only. The SRAMs' clock pins are
# taken off the clock net for the tree and hung on a leaf of the register
# tree after it, and the tiles get a trunk of their own along the middle
# channel (flow/top/clock_tree.tcl). Gated and ungated leaves are built to the
# same number of levels, and the clusters are kept small for the slew limit:
# in top-s4 a leaf of 18 sinks, 40 um across, gave 63.6 ps at TT on its far
# pins (u_output_buffer/record[28], limit 60 ps), so clusters span 30 um.
# Repair follows in the same hook.
export PRE_CTS_TCL = $(FLOW_TOP)/pre_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -balance_levels \
    -buf_list BUFx12_ASAP7_75t_L -sink_clustering_size 16 -sink_clustering_max_diameter 30
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_TOP)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
