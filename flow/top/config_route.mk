# Route stage settings of the top, read by the route stages only

# top-a11's global route was down to 16 overflowing tracks, falling every
# step, when the default 30 extra iterations ran out. The channel between the
# tile rows carries every horizontal wire of the top, and in top-a13 the
# router cleared its last overflow by sending nets under the south tiles and
# back up the gaps, among them the east arm event (549 ps on one buffered
# segment, -536.7 ps after global route). The most critical tenth of the nets
# is routed first, and resistance-aware layer assignment keeps long nets on
# the thick layers. A trial on top-a13's clock tree database gave -8.8 ps
# before repair, where routing the critical nets first alone changed nothing
# (the same 506,573 um and -335.5 ps).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 10 \
    -critical_nets_percentage 10 -verbose
export ENABLE_RESISTANCE_AWARE = 1

# With resistance-aware routing, the flow's repair after global route stopped
# in its first incremental route (GRT-0183, heap underflow in 3D maze routing
# on a net that repair had just split). That repair is skipped, and the setup
# and hold that it would have mended are repaired on extracted parasitics in
# the ECO stage below.
export SKIP_INCREMENTAL_REPAIR = 1

# Timing ECO on the routed database, in the fill step (eco_hold.tcl). In top-a12
# the routed top missed hold by 21.5 ps in func on extracted parasitics, after
# the global-route repair had left +4.7 ps on estimated wires. The margin
# covers the difference between the stage's extraction and sign-off's.
# Run on top-a12's routed database, the stage added 89 cells and rerouted
# every signal net (detailed route 37 min at 6 threads): hold -21.5 to +3.4 ps in func, +2.4 to +5.0 ps
# in shift, setup -119.0 to -114.1 ps, one DRC violation as before.
export PRE_FILLCELL_TCL = $(FLOW_TOP)/eco_hold.tcl
export TOP_ECO_HOLD_MARGIN = 8
