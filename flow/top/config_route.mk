# Route stage settings of the top, read by the route stages only

# top-a11's global route was down to 16 overflowing tracks, falling every
# step, when the default 30 extra iterations ran out
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 10 -verbose

# The hold ECO (eco_hold.tcl) is not in the flow yet. Run in the fill step
# of top-a12, its detailed_route, in a session of its own, rerouted every
# net over the old wires (879,129 violations at 70% of its first pass).
