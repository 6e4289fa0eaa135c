# The last routing violations, rerouted (PRE_FILLCELL_TCL)
#
# Detailed routing can end with a violation that its own iterations do not
# clear: top-a15 ended with one M4 spacing violation between
# relay_east_data[84] and u_tile_6's pin edge at (288.5, 129.0) um. This
# stage checks the routed database; for each net named in a violation, its
# wires are removed and detailed routing runs again on the guides kept in
# the database, which routes only those nets. With no violation, the
# database passes unchanged. The counts before and after go to the log
# (TOP-FIX lines), and a violation left after it stops the flow.

proc top_fix_violations {label} {
    set block [ord::get_db_block]
    set report $::env(REPORTS_DIR)/5_fix_$label.rpt
    drt::check_drc -output_file $report -marker_name top_fix_$label
    set category [$block findMarkerCategory top_fix_$label]
    set nets {}
    set count 0
    if {$category ne "NULL"} {
        foreach marker [$category getAllMarkers] {
            incr count
            foreach source [$marker getSources] {
                if {[$source getObjectType] eq "dbNet"} {
                    dict set nets [$source getName] $source
                }
            }
        }
    }
    utl::info FLW 1170 "TOP-FIX $label: $count violations, [dict size $nets] nets named"
    return [list $count $nets]
}

set block [ord::get_db_block]
if {[$block getGCellGrid] eq "NULL"} {
    utl::error FLW 1171 "TOP-FIX: the routed database has no gcell grid"
}
lassign [top_fix_violations before] count nets
if {$count > 0} {
    if {[dict size $nets] == 0} {
        utl::error FLW 1172 "TOP-FIX: $count violations name no net to reroute"
    }
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        utl::info FLW 1173 "TOP-FIX rerouting $name"
    }
    set_thread_count $::env(NUM_CORES)
    detailed_route -output_drc $::env(REPORTS_DIR)/5_fix_drc.rpt -droute_end_iter 64 -verbose 1
    lassign [top_fix_violations after] count nets
    if {$count > 0} {
        utl::error FLW 1174 "TOP-FIX: $count violations left after the reroute"
    }
    if {![design_is_routed]} {
        utl::error FLW 1175 "TOP-FIX: unrouted nets after the reroute"
    }
}
