# The last routing violations, rerouted (PRE_FILLCELL_TCL)
#
# Detailed routing can end with a violation that its own iterations do not
# clear: top-a15 ended with one M4 spacing violation between
# relay_east_data[84] and u_tile_6's pin edge at (288.5, 129.0) um. This
# stage reads the route stage's violation report (5_route_drc.rpt); the wires
# of each net named in it are removed, and detailed routing runs again on the
# guides kept in the database, which routes only those nets. With no
# violation, the database passes unchanged. The counts before and after go
# to the log (TOP-FIX lines), and a violation left after it stops the flow.
#
# In top-a18 the reroute of relay_east_data[81] alone put the same M2 shape
# back beside u_tile_6's west edge. A violation left after the first reroute
# therefore gets a second one, which also takes up every net whose guides
# reach within TOP_FIX_WINDOW um of the marker, so that the router can move
# the neighbours' wires as well.

proc top_fix_read_report {path} {
    if {![file exists $path]} {
        utl::error FLW 1171 "TOP-FIX: no violation report $path"
    }
    set count 0
    set nets {}
    set boxes {}
    set handle [open $path]
    while {[gets $handle line] >= 0} {
        if {[string match "violation type:*" $line]} {
            incr count
        } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
            # split at blanks only: the names keep their escapes
            foreach source [regexp -all -inline {\S+} $sources] {
                if {[string match net:* $source]} {
                    dict set nets [string range $source 4 end] 1
                }
            }
        } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
                       $line -> x0 y0 x1 y1 layer]} {
            lappend boxes [list $x0 $y0 $x1 $y1 $layer]
        } elseif {[string match "*bbox*" $line]} {
            utl::error FLW 1177 "TOP-FIX: unparsed marker line in $path: $line"
        }
    }
    close $handle
    if {[llength $boxes] != $count} {
        utl::error FLW 1178 "TOP-FIX: $count violations but [llength $boxes] marker boxes in $path"
    }
    return [list $count [dict keys $nets] $boxes]
}

proc top_fix_reroute {names report} {
    set block [ord::get_db_block]
    foreach name $names {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            utl::error FLW 1176 "TOP-FIX: no net $name in the database"
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        utl::info FLW 1173 "TOP-FIX rerouting $name"
    }
    detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
    return [top_fix_read_report $report]
}

# Signal nets with a guide within the window round any of the boxes
proc top_fix_neighbours {boxes window} {
    set block [ord::get_db_block]
    set margin [ord::microns_to_dbu $window]
    set areas {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        lappend areas [list [expr {[ord::microns_to_dbu $x0] - $margin}] [expr {[ord::microns_to_dbu $y0] - $margin}] \
                           [expr {[ord::microns_to_dbu $x1] + $margin}] [expr {[ord::microns_to_dbu $y1] + $margin}]]
    }
    set names {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} continue
        foreach guide [$net getGuides] {
            set rect [$guide getBox]
            set hit 0
            foreach area $areas {
                lassign $area ax0 ay0 ax1 ay1
                if {[$rect xMax] >= $ax0 && [$rect xMin] <= $ax1 && [$rect yMax] >= $ay0 && [$rect yMin] <= $ay1} {
                    set hit 1
                    break
                }
            }
            if {$hit} {
                lappend names [$net getName]
                break
            }
        }
    }
    return $names
}

lassign [top_fix_read_report $::env(REPORTS_DIR)/5_route_drc.rpt] count names boxes
utl::info FLW 1170 "TOP-FIX before: $count violations, [llength $names] nets named"
if {$count > 0} {
    if {[llength $names] == 0} {
        utl::error FLW 1172 "TOP-FIX: $count violations name no net to reroute"
    }
    # a thread count of its own, so that the reroute repeats exactly
    set_thread_count $::env(TOP_FIX_THREADS)
    lassign [top_fix_reroute $names $::env(REPORTS_DIR)/5_fix_drc.rpt] count names boxes
    utl::info FLW 1170 "TOP-FIX after: $count violations"
    if {$count > 0} {
        set neighbours [top_fix_neighbours $boxes $::env(TOP_FIX_WINDOW)]
        set names [lsort -unique [concat $names $neighbours]]
        utl::info FLW 1179 "TOP-FIX second reroute: [llength $names] nets within $::env(TOP_FIX_WINDOW) um of $count markers"
        lassign [top_fix_reroute $names $::env(REPORTS_DIR)/5_fix2_drc.rpt] count names boxes
        utl::info FLW 1170 "TOP-FIX after the second reroute: $count violations"
    }
    if {$count > 0} {
        utl::error FLW 1174 "TOP-FIX: $count violations left after the reroute"
    }
    if {![design_is_routed]} {
        utl::error FLW 1175 "TOP-FIX: unrouted nets after the reroute"
    }
}
