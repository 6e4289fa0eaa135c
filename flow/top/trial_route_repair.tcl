# Repair on a trial global route, at the end of the clock tree stage
# (sourced by post_cts.tcl)
#
# The flow's repair after global route times on the router's parasitics and
# reroutes every net that it changes incrementally. After a resistance-aware
# route that incremental pass stops (GRT-0183, heap underflow in 3D maze
# routing): in top-a13 and in four trials on top-a14's clock tree database,
# always on the same net, a buffer that repair_design placed at the die's
# north edge on a net that the route had taken round a tile (net15737, from
# (178.5, 112.1) to (215.7, 214.1) um). Switching resistance awareness off
# for the repair, routing without the critical nets first, and taking the
# tree's non-default rules off did not help; a route that is not
# resistance-aware did not stop, but sent the east arm event round the tiles
# again (-270.7 ps before repair in that trial, against -8.8 ps).
#
# So no incremental route is used. After the tree and its repair, the design
# is routed once with the route stage's own settings (GLOBAL_ROUTE_ARGS), the
# parasitics of that route are written for each corner and read over
# placement estimates, and repair then times every net that it leaves alone
# on its routed parasitics, and a net that it changes on a placement
# estimate. The new cells are legalized and the trial's guides dropped; the
# route stage, in a session of its own, routes the repaired design afresh,
# with SKIP_INCREMENTAL_REPAIR set. In top-a14 the same steps ran inside the
# route stage, before its own global route; that second route in the same
# session needed far more iterations than the trial (over 50 against about
# 20), and lost the critical nets' slacks (EST-0026 on every net).
#
# Before repair, a repeater is placed every TOP_DETOUR_STEP um along each net
# that the trial route takes round a tile (detour_buffers.tcl): repair buffers
# a net on its placement estimate and would leave such a detour with one
# driver (top-s7: 232 pins over the slew limit, all on such nets or behind
# them). The trial routes with the route stage's capacity derate, so that the
# two routes take the same ways.
#
# Repair runs against the sign-off modes themselves, as after the tree:
# slew and load, then setup and hold in func, then hold in shift. The hold
# margin is above the tree's 10 ps: top-s4 missed hold at FF by 25 ps on
# scan inputs that the tree's repair had met on placement estimates.

source [file join [file dirname [info script]] clone_names.tcl]
source [file join [file dirname [info script]] detour_buffers.tcl]
set ::top_trial_dir [file dirname [file normalize [info script]]]

proc top_route_constraint_mode {mode} {
    set ::SIGNOFF_MODE $mode
    source $::env(MLSE_SDC_FILE)
}

proc top_route_report {label} {
    puts "$label:"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}

proc top_route_trial_and_repair {} {
    set ::clock_tree_built 1
    top_route_constraint_mode func

    # The trial route, with the flow's own pin access and route settings
    set access {}
    foreach {var flag} {dbProcessNode -db_process_node VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer \
                        VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
        if {[info exists ::env($var)] && $::env($var) ne ""} {
            lappend access $flag $::env($var)
        }
    }
    pin_access {*}$access
    # The route stage's settings (config_route.mk), under a name that the
    # flow does not erase in this stage, and its capacity derate
    # (pre_global_route.tcl), so that the trial takes the same detours as
    # the route stage
    source [file join $::top_trial_dir pre_global_route.tcl]
    global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_trial.rpt {*}$::env(TOP_TRIAL_ROUTE_ARGS)

    # Its parasitics, one file for each corner, read over placement estimates
    set base $::env(RESULTS_DIR)/5_1_grt_trial
    foreach old [glob -nocomplain $base*.spef] {
        file delete $old
    }
    estimate_parasitics -global_routing -spef_file $base.spef
    top_route_report "Trial route, func, router's parasitics"
    set files [lsort [glob -nocomplain $base*.spef]]
    estimate_parasitics -placement
    foreach corner [sta::scenes] {
        set file ${base}_$corner.spef
        if {$file ni $files} {
            utl::error FLW 1160 "no trial-route SPEF for corner $corner among: $files"
        }
        read_spef -corner $corner $file
        utl::info FLW 1161 "corner $corner: trial-route parasitics read from [file tail $file]"
    }
    top_route_report "Trial route, func, parasitics read back"

    # Repeaters along the nets that the trial route takes round the tiles
    # (detour_buffers.tcl), before repair sizes them and times every net
    top_detour_buffers $::env(TOP_DETOUR_CELL)
    top_route_report "After the detour repeaters, func"

    # Repair
    set margin $::env(ROUTE_HOLD_SLACK_MARGIN)
    set_dont_use $::env(DONT_USE_CELLS)

    # Slew and load in both modes: in func the test-mode gates hold the relay
    # strobes' reset net constant, so only shift shows its 155 loads behind
    # one NAND2 (top-s5: 393 pins over the slew limit, 238.6 fF on _1066_/Y).
    # A third pass with the test inputs free reaches the nets that case
    # analysis holds constant in both modes, which repair leaves alone and
    # sign-off still holds to the slew limit (top-q7: _0602_, one INVx3 over
    # 330 um, 0.528 ns; the test-mode leaf of the copied broadcast clock
    # gate, 0.470 ns). The slew margin (percent) covers the extraction's
    # loads, 8% above the trial route's on the median net of top-s10 and up
    # to 55% above on its worst (config_route.mk gives the derivation).
    set slew_margin $::env(TOP_TRIAL_SLEW_MARGIN)
    repair_design -slew_margin $slew_margin -cap_margin $::env(CAP_MARGIN) -verbose
    top_route_constraint_mode shift
    repair_design -slew_margin $slew_margin -cap_margin $::env(CAP_MARGIN) -verbose
    top_route_constraint_mode func
    unset_case_analysis [get_ports {scan_en test_mode}]
    repair_design -slew_margin $slew_margin -cap_margin $::env(CAP_MARGIN) -verbose
    top_route_constraint_mode func

    # Setup with a margin for the router's estimate: on top-a14e's extraction
    # the adaptation unit's f2 to f3 sums came out 82 ps slower than on the
    # trial route's parasitics (+9.4 ps there, -73.1 ps at sign-off, top-s5),
    # the cells' loads 15 to 20% above the estimate.
    set setup_margin $::env(TOP_TRIAL_SETUP_MARGIN)
    unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
        -max_buffer_percent 10 -skip_gate_cloning -verbose

    # Power recovery and half-drive twins (half_drive.tcl) at the same setup
    # margin, which recovery takes only from the clock's uncertainty, then
    # slew and load again for the smaller cells. On rel-1.2's clock tree
    # database this took 0.58 mW off the top's own cells at full load.
    set sdc_in [open $::env(MLSE_SDC_FILE)]
    set sdc_text [read $sdc_in]
    close $sdc_in
    if {![regexp {set_clock_uncertainty\s+-setup\s+([0-9.]+)\s+\[get_clocks clk\]} $sdc_text -> clk_setup]} {
        utl::error FLW 1163 "No setup uncertainty of clk found in $::env(MLSE_SDC_FILE)"
    }
    set_clock_uncertainty -setup [expr {$clk_setup + $setup_margin}] [get_clocks clk]
    repair_timing -recover_power 100 -verbose
    source [file join $::top_trial_dir .. common half_drive.tcl]
    mlse_half_drive $::env(TOP_HALF_DRIVE_SLACK)
    repair_timing -setup -repair_tns 100 -max_buffer_percent 10 -skip_gate_cloning -verbose
    top_route_constraint_mode func
    repair_design -slew_margin $slew_margin -cap_margin $::env(CAP_MARGIN) -verbose
    top_route_report "After power recovery, func"

    # Hold, with extra hold uncertainty on the ring clock for this repair
    # only: the ring inputs' hold-buffer chains came out 30 ps faster at
    # sign-off than on the trial route's parasitics (+18.4 ps there, -11.6 ps
    # at FF in top-s5). The sign-off constraints are not changed. Hold repair
    # keeps the setup margin: in top-a16 it took the worst setup path from
    # +82.7 to +27.3 ps, and the east arm relay's paths missed by 36.2 ps at
    # sign-off (top-q7). Setup is repaired once more after it.
    set ring_hold [expr {400 + $::env(TOP_TRIAL_RING_HOLD_EXTRA)}]
    set_clock_uncertainty -hold $ring_hold [get_clocks ring_clk]
    repair_timing -hold -setup_margin $setup_margin -hold_margin $margin -max_buffer_percent 10 -verbose
    top_route_constraint_mode func
    top_route_report "After hold repair, func"

    top_route_constraint_mode shift
    top_route_report "Before hold repair, shift"
    repair_timing -hold -setup_margin $setup_margin -hold_margin $margin -max_buffer_percent 10 -verbose
    top_route_report "After repair, shift"

    top_route_constraint_mode func
    repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
        -max_buffer_percent 10 -skip_gate_cloning -verbose
    top_route_report "After repair, func"

    top_route_constraint_mode func
    unset ::SIGNOFF_MODE
    set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

    detailed_placement
    check_placement -verbose
    global_connect
    top_flatten_copied_names
    grt::clear_route_guides
    utl::info FLW 1162 "repair on the trial route done; the route stage routes afresh"
}
