# Repair after global route (PRE_GLOBAL_ROUTE_TCL)
#
# The full global route is resistance-aware (-resistance_aware in
# GLOBAL_ROUTE_ARGS, see config_route.mk). The repair that follows it times
# on the router's own parasitics and reroutes each net that it changes
# incrementally, and with the router still resistance-aware that incremental
# pass stopped in top-a13 (GRT-0183, heap underflow in 3D maze routing on a
# net that repair_design had just split). The router keeps the setting of
# its last global_route call, so both repair steps below switch it off before
# they start: their incremental reroutes are plain, while every net that
# they leave alone keeps its resistance-aware route.
#
# The flow calls repair_design_helper and repair_timing_helper after the
# full route; they are replaced here, the flow's own kept under a new name.
# Timing repair runs against the sign-off modes themselves, as after the
# tree (post_cts.tcl): setup and hold in func, then hold in shift.

source [file join [file dirname [info script]] clone_names.tcl]

if {[info procs top_flow_repair_design_helper] eq ""} {
    rename repair_design_helper top_flow_repair_design_helper
}
proc repair_design_helper {} {
    grt::set_resistance_aware 0
    top_flow_repair_design_helper
}

proc top_route_constraint_mode {mode} {
    set ::SIGNOFF_MODE $mode
    source $::env(MLSE_SDC_FILE)
    estimate_parasitics -global_routing
}

# A hold margin above the tree's 10 ps: top-s4 missed hold at FF by 25 ps on
# scan inputs that the tree's repair had met on placement estimates.
proc repair_timing_helper {args} {
    grt::set_resistance_aware 0
    set ::clock_tree_built 1
    set margin $::env(ROUTE_HOLD_SLACK_MARGIN)
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

    top_route_constraint_mode func
    puts "Before repair after global route, func:"
    report_worst_slack -max
    report_worst_slack -min
    repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $margin \
        -repair_tns 100 -max_buffer_percent 10 -skip_gate_cloning -verbose
    repair_timing -hold -hold_margin $margin -max_buffer_percent 10 -verbose

    top_route_constraint_mode shift
    puts "Before hold repair after global route, shift:"
    report_worst_slack -max
    report_worst_slack -min
    repair_timing -hold -hold_margin $margin -max_buffer_percent 10 -verbose

    top_route_constraint_mode func
    unset ::SIGNOFF_MODE
    set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
    top_flatten_copied_names
    puts "After repair after global route, func:"
    report_worst_slack -max
    report_worst_slack -min
}
