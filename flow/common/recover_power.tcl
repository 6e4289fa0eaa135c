# Power recovery after the last setup repair (POST_GLOBAL_ROUTE_TCL)
#
# repair_timing -recover_power downsizes cells, and swaps SLVT cells back to
# LVT, on paths with positive setup slack. It takes no setup margin, and the
# routed slack differs from the global-route estimate, so the clock's setup
# uncertainty is raised by MLSE_RECOVER_MARGIN (ps) while it runs: a path is
# slowed only as long as it keeps that much slack. The SDC's own uncertainty
# is read from MLSE_SDC_FILE. Slew and load limits are repaired again
# afterwards, and hold with the flow's margin, since smaller cells can also
# make paths faster at FF.

set sdc_in [open $::env(MLSE_SDC_FILE)]
set sdc_text [read $sdc_in]
close $sdc_in
if {![regexp {set_clock_uncertainty\s+-setup\s+([0-9.]+)\s+\[get_clocks clk\]} $sdc_text -> setup_uncertainty]} {
    utl::error FLW 1200 "No setup uncertainty of clk found in $::env(MLSE_SDC_FILE)"
}
set margin $::env(MLSE_RECOVER_MARGIN)
set percent $::env(MLSE_RECOVER_PERCENT)

proc mlse_recover_count {} {
    set counts [dict create LVT 0 SLVT 0 other 0]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        set name [$master getName]
        if {[string match *_ASAP7_75t_SL $name]} {
            dict incr counts SLVT
        } elseif {[string match *_ASAP7_75t_L $name]} {
            dict incr counts LVT
        } else {
            dict incr counts other
        }
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [format "LVT %d, SLVT %d, other %d, cell area %.1f um2" [dict get $counts LVT] \
        [dict get $counts SLVT] [dict get $counts other] [expr {$area / $dbu / $dbu}]]
}

estimate_parasitics -global_routing
utl::info FLW 1201 "Before power recovery: [mlse_recover_count]"
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
set_clock_uncertainty -setup [expr {$setup_uncertainty + $margin}] [get_clocks clk]
repair_timing -recover_power $percent -verbose

# Half-drive twins (half_drive.tcl), then setup repair at the same margin.
# The hold buffers stay as they are in both setup repairs: on the input
# ports the window between setup and hold is narrow, and in tile-f1 the
# setup repairs after the swap sized feed_data[28]'s two hold buffers up to
# BUFx3 and BUFx12f, for a hold miss of 27 ps at FF after routing that the
# hold repair on the global route's estimate did not see.
proc mlse_hold_buffers_fixed {fixed} {
    set cells [get_cells -quiet hold*]
    if {![llength $cells]} {
        return
    }
    if {$fixed} {
        set_dont_touch $cells
    } else {
        unset_dont_touch $cells
    }
}
if {[info exists ::env(MLSE_HALF_DRIVE_SLACK)]} {
    source [file join [file dirname [info script]] half_drive.tcl]
    mlse_half_drive $::env(MLSE_HALF_DRIVE_SLACK)
    mlse_hold_buffers_fixed 1
    repair_timing -setup -verbose
    mlse_hold_buffers_fixed 0
}
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
utl::info FLW 1202 "After power recovery at a setup margin of $margin ps: [mlse_recover_count]"
report_worst_slack -max
report_worst_slack -min

# Slew, capacitance and fanout again: recovery downsizes buffers without
# them (tile-sw2: a BUFx2 left on 77 loads of the statistics file's read
# select, 455 ps of slew at SS against 320). A margin of 5% keeps the routed
# slew under the limit (with none, tile-sw4 had two pins at 320.1 ps).
# Then hold with the flow's margin, as the stage before did
global_route -start_incremental
if {[info exists ::env(MLSE_HALF_DRIVE_SLACK)]} {
    # setup again on the routes of the swapped cells' nets
    mlse_hold_buffers_fixed 1
    set_clock_uncertainty -setup [expr {$setup_uncertainty + $margin}] [get_clocks clk]
    repair_timing -setup -verbose
    set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
    mlse_hold_buffers_fixed 0
}
repair_design -slew_margin 5 -cap_margin 5
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental
check_placement -verbose
global_connect
estimate_parasitics -global_routing
utl::info FLW 1203 "After hold repair: [mlse_recover_count]"
report_worst_slack -max
report_worst_slack -min
