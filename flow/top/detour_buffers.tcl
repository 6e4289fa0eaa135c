# Repeaters along the trial route's detours (sourced by trial_route_repair.tcl)
#
# The top's horizontal wires have three bands free of tiles: the row channel
# and the north and south margins, 9.72 and 8.64 um high. At x = 340 um the
# route of top-a15 takes 293 nets through the row channel, 72 along the south
# margin and 42 along the north one; a net that goes by a margin runs down a
# column channel and back up. Repair buffers a net on its placement estimate,
# so such a net keeps one driver over 300 to 400 um of M2 to M5: in top-s7,
# 232 pins over the slew limit (1.39 ns at u_join_0/word[29]/D, whose net
# runs from x 252 to x 352 um by the south margin, 400 um of wire).
#
# After the trial route, detour_plan.py reads its guides and places a
# repeater every TOP_DETOUR_STEP um along the routed path of each net whose
# path to a load exceeds the straight distance by TOP_DETOUR_EXTRA um or more.
# Each new segment then runs along the detour by itself, so the route stage's
# own route takes the same way, and repair sizes the repeaters on the
# segments' estimates.

set ::top_detour_dir [file dirname [file normalize [info script]]]

proc top_detour_dump_nets {file} {
    set block [ord::get_db_block]
    set out [open $file w]
    set count 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$net isDoNotTouch] || [llength [$net getBTerms]] > 0} {
            continue
        }
        set iterms [$net getITerms]
        if {[llength $iterms] < 2 || [llength $iterms] > 40} {
            continue
        }
        set driver {}
        set loads {}
        foreach iterm $iterms {
            set xy [$iterm getAvgXY]
            if {![lindex $xy 0]} {
                set loc [[$iterm getInst] getLocation]
                set xy [list 1 {*}$loc]
            }
            set x [ord::dbu_to_microns [lindex $xy 1]]
            set y [ord::dbu_to_microns [lindex $xy 2]]
            if {[$iterm isOutputSignal]} {
                lappend driver $x $y
            } elseif {[$iterm isInputSignal]} {
                lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y
            }
        }
        if {[llength $driver] != 2 || [llength $loads] == 0} {
            continue
        }
        puts $out "[$net getName] [join $driver] [join $loads]"
        incr count
    }
    close $out
    return $count
}

# A pin of the plan: an instance pin by its database name, or the input of a
# repeater of the plan by the plan's name. The resizer names a new buffer
# after the given name with a number and the load's module path, so the
# input pin of each repeater made is kept in ::top_detour_made.
proc top_detour_pin {name} {
    set slash [string last "/" $name]
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    if {[info exists ::top_detour_made($inst_name)]} {
        return $::top_detour_made($inst_name)
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        utl::error FLW 1172 "detour repeaters: no pin $name"
    }
    return $pin
}

# cell: the repeater; guides: a guide file to read instead of the router's
# routes in this session (for trials on a routed database)
proc top_detour_buffers {cell {guides ""}} {
    set work $::env(RESULTS_DIR)/detour
    file mkdir $work
    if {$guides eq ""} {
        write_guides $work/trial.guide
    } else {
        file copy -force $guides $work/trial.guide
    }
    set nets [top_detour_dump_nets $work/nets.txt]
    utl::info FLW 1173 "detour repeaters: $nets nets written for the planner"
    set python python3
    if {[info exists ::env(PYTHON_EXE)] && $::env(PYTHON_EXE) ne ""} {
        set python $::env(PYTHON_EXE)
    }
    set log [exec $python [file join $::top_detour_dir detour_plan.py] \
        --guides $work/trial.guide --nets $work/nets.txt --plan $work/plan.txt \
        --step $::env(TOP_DETOUR_STEP) --extra $::env(TOP_DETOUR_EXTRA) \
        --dbu [[ord::get_db_tech] getDbUnitsPerMicron]]
    utl::info FLW 1174 $log
    # one library cell of the name for each corner: the first is given
    set master [lindex [get_lib_cells */$cell] 0]
    if {$master eq ""} {
        utl::error FLW 1175 "detour repeaters: no cell named $cell"
    }
    array unset ::top_detour_made
    set plan [open $work/plan.txt r]
    set count 0
    set touched {}
    while {[gets $plan line] >= 0} {
        if {[string trim $line] eq ""} {
            continue
        }
        set fields [split $line " "]
        lassign $fields net_name name x y
        set pins {}
        foreach pin [lrange $fields 4 end] {
            lappend pins [top_detour_pin $pin]
        }
        set net [get_nets -quiet $net_name]
        if {$net eq ""} {
            utl::error FLW 1176 "detour repeaters: no net $net_name"
        }
        # -net only where there are several loads (the resizer ignores it,
        # with a warning, for one)
        set on_net {}
        if {[llength $pins] > 1} {
            set on_net [list -net $net]
        }
        insert_buffer -buffer_cell $master {*}$on_net -load_pins $pins \
            -location [list $x $y] -buffer_name $name -net_name ${name}_net
        # the new repeater drives the first load now
        set load_net [get_nets -of_objects [lindex $pins 0]]
        set driver [get_pins -of_objects $load_net -filter "direction == output"]
        set made [get_cells -of_objects $driver]
        if {[llength $driver] != 1 || [string first $name [get_full_name $made]] < 0} {
            utl::error FLW 1177 "detour repeaters: repeater $name was not made"
        }
        set ::top_detour_made($name) [get_pins -of_objects $made -filter "direction == input"]
        dict set touched $net_name 1
        incr count
    }
    close $plan
    utl::info FLW 1178 "detour repeaters: $count repeaters on [dict size $touched] nets"
    return $count
}
