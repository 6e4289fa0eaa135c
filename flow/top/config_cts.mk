# mlse_top clock tree and repair settings, included by config.mk

# Clock tree and repair
# The SRAMs' clock pins are taken off the clock net for the tree and hung on
# a leaf of the register tree after it, so that the tree builder does not put
# them on the tiles' macro tree. The builder clocks the tiles early by the
# insertion delay in their views' clock tree path arcs. Repair follows in the
# same hook.
export PRE_CTS_TCL = $(FLOW_TOP)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_TOP)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0
