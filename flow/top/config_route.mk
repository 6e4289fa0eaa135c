# Route stage settings of the top, read by the route stages only

# Hold ECO on the routed database, in the fill step
export PRE_FILLCELL_TCL = $(FLOW_TOP)/eco_hold.tcl
export TOP_ECO_HOLD_MARGIN = 5

# top-a11's global route was down to 16 overflowing tracks, falling every
# step, when the default 30 extra iterations ran out
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 10 -verbose
