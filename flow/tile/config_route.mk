# mlse_tile on ASAP7: clock tree, routing and finishing

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Parasitic estimates
export SET_RC_TCL = $(FLOW_COMMON)/set_rc.tcl

# Clock tree
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
