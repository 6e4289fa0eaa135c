# Half-drive twins on paths with slack
#
# The platform keeps the kit's xp cells out of the flow, and the synthesized
# tile's size sets its die at 58% starting utilization, so synthesis maps to
# the x1 and x2 cells. At full load most of the engines' logic power is in
# XNOR2x2 and XOR2x2 cells and in x1 inverting gates off the critical paths,
# whose xp5 and xp67 twins take about 60% less internal energy for the same
# or less input load. After the last setup repair, every such cell whose
# output keeps at least min_slack ps of setup slack, under the margin that
# the caller has set on the clock's uncertainty, is swapped to its twin, and
# the caller's repair_timing then sizes back up where a path falls short.

proc mlse_half_drive_twin {master} {
    set twins {
        XNOR2x2 XNOR2xp5  XNOR2x1 XNOR2xp5  XOR2x2 XOR2xp5  XOR2x1 XOR2xp5
        INVx1 INVxp67  NAND2x1 NAND2xp5  NAND2x1p5 NAND2xp5  NOR2x1 NOR2xp67  NOR2x1p5 NOR2xp67
        AOI21x1 AOI21xp5  OAI21x1 OAI21xp5  AOI22x1 AOI22xp5  OAI22x1 OAI22xp5
        AOI211x1 AOI211xp5  AOI221x1 AOI221xp5
    }
    if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_(L|SL)$} $master -> base vt]} {
        return ""
    }
    if {![dict exists $twins $base]} {
        return ""
    }
    return [dict get $twins $base]_ASAP7_75t_$vt
}

proc mlse_half_drive {min_slack_ps} {
    report_worst_slack -max
    set swaps {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst isDoNotTouch] || [string match clk* $name]} continue
        set twin [mlse_half_drive_twin [[$inst getMaster] getName]]
        if {$twin eq ""} continue
        set pin [get_pins -quiet $name/Y]
        if {$pin eq ""} continue
        # in the timer's user units, ps with the kit's Liberty
        set slack [get_property $pin slack_max]
        if {$slack eq "INF" || $slack eq "" || $slack < $min_slack_ps} continue
        lappend swaps $name $twin
    }
    # With several corners read, each twin is in every corner's library
    foreach {name twin} $swaps {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$twin] 0]
    }
    utl::info FLW 1204 "Half-drive twins: [expr {[llength $swaps] / 2}] cells with at least $min_slack_ps ps of setup slack swapped"
    return [expr {[llength $swaps] / 2}]
}
