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
# A via on the last M3 or M5 track beside a tile's west edge is not cleared
# this way, even with the neighbouring nets rerouted too (top-a18, top-a18f):
# that track leaves no room for a via's lower enclosure.

proc top_fix_read_report {path} {
    if {![file exists $path]} {
        utl::error FLW 1171 "TOP-FIX: no violation report $path"
    }
    set count 0
    set nets {}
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
        }
    }
    close $handle
    return [list $count [dict keys $nets]]
}

set block [ord::get_db_block]
lassign [top_fix_read_report $::env(REPORTS_DIR)/5_route_drc.rpt] count names
utl::info FLW 1170 "TOP-FIX before: $count violations, [llength $names] nets named"
if {$count > 0} {
    if {[llength $names] == 0} {
        utl::error FLW 1172 "TOP-FIX: $count violations name no net to reroute"
    }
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
    # a thread count of its own, so that the reroute repeats exactly
    set_thread_count $::env(TOP_FIX_THREADS)
    detailed_route -output_drc $::env(REPORTS_DIR)/5_fix_drc.rpt -droute_end_iter 64 -verbose 1
    lassign [top_fix_read_report $::env(REPORTS_DIR)/5_fix_drc.rpt] count names
    utl::info FLW 1170 "TOP-FIX after: $count violations"
    if {$count > 0} {
        utl::error FLW 1174 "TOP-FIX: $count violations left after the reroute"
    }
    if {![design_is_routed]} {
        utl::error FLW 1175 "TOP-FIX: unrouted nets after the reroute"
    }
}
