# Route stage settings of the top, read by the route stages only

# top-a11's global route was down to 16 overflowing tracks, falling every
# step, when the default 30 extra iterations ran out
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 10 -verbose

# Hold ECO on the routed database, in the fill step (eco_hold.tcl). In top-a12
# the routed top missed hold by 21.5 ps in func on extracted parasitics, after
# the global-route repair had left +4.7 ps on estimated wires. The margin
# covers the difference between the stage's extraction and sign-off's.
export PRE_FILLCELL_TCL = $(FLOW_TOP)/eco_hold.tcl
export TOP_ECO_HOLD_MARGIN = 8
