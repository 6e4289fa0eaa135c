# Route stage settings of the top, read by the route stages only

# Hold ECO on the routed database, in the fill step
export PRE_FILLCELL_TCL = $(FLOW_TOP)/eco_hold.tcl
export TOP_ECO_HOLD_MARGIN = 5
