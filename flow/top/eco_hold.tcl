# Timing ECO on the routed top, before fill (PRE_FILLCELL_TCL)
#
# The routed top is timed on its extracted parasitics, at the fast corner for
# hold and the slow one for setup. Setup is repaired in func, and then what
# misses hold in each sign-off mode in turn (func, then shift), by hold
# buffers. Cells that were there before are LOCKED while the new ones are
# legalized. The design is then routed globally afresh with the route
# stage's settings, every signal net's wires are removed, and detailed
# routing routes them all again on the new guides.
#
# No incremental global route is used. In top-a12 and top-a13 the stage
# wrapped its edits in global_route -start_incremental / -end_incremental on
# the routed database, and although its detailed route reported no
# violation, the database that it wrote failed the rule check (33,579
# markers in a 40 x 30 um box where the route before had one). On the same
# routed database of top-a13, removing every signal wire and running
# detailed_route alone, with the guides that the database kept, routed clean
# (0 violations, 1 marker in that box, as before). A fresh global route
# gives the new nets their guides without the incremental pass.
#
# If no cell is added, the routed database passes unchanged. The figures
# before and after go to the log (TOP-ECO lines).

proc top_eco_mode {mode} {
    set ::SIGNOFF_MODE $mode
    source $::env(MLSE_SDC_FILE)
    set_propagated_clock [all_clocks]
}

proc top_eco_report {label} {
    foreach mode {func shift} {
        top_eco_mode $mode
        set setup [sta::worst_slack_cmd max]
        set hold [sta::worst_slack_cmd min]
        utl::info FLW 1140 [format "TOP-ECO %s %s: worst setup %.1f ps, worst hold %.1f ps" \
            $label $mode [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
    }
}

proc top_eco_extract {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/$name.spef
    read_spef $::env(RESULTS_DIR)/$name.spef
}

set ::clock_tree_built 1
set block [ord::get_db_block]
set margin [expr {[info exists ::env(TOP_ECO_HOLD_MARGIN)] ? $::env(TOP_ECO_HOLD_MARGIN) : 10}]

top_eco_extract 5_2_route_eco_before
top_eco_report before

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

top_eco_mode func
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_buffer_percent 2 -skip_gate_cloning -verbose

unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
foreach mode {func shift} {
    top_eco_mode $mode
    repair_timing -hold -hold_margin $margin -max_buffer_percent 5 -verbose
}

# New and resized cells, and the nets whose pins they changed
set added {}
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend added $inst
    } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend added $inst
    }
}
utl::info FLW 1141 "TOP-ECO [llength $added] new or resized cells"

if {[llength $added]} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    foreach inst $added {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set touched [$net getName] $net
        }
    }
    utl::info FLW 1142 "TOP-ECO [dict size $touched] nets split or changed by the new cells"
}
if {[llength $added]} {
    set cleared 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    utl::info FLW 1144 "TOP-ECO wires of $cleared signal nets removed for routing"

    set access {}
    foreach {var flag} {dbProcessNode -db_process_node VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer \
                        VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
        if {[info exists ::env($var)] && $::env($var) ne ""} {
            lappend access $flag $::env($var)
        }
    }
    pin_access {*}$access
    global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(TOP_TRIAL_ROUTE_ARGS)
}

if {[llength $added]} {
    set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
    set_thread_count $threads
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
    if {![design_is_routed]} {
        utl::error FLW 1143 "TOP-ECO: the design has unrouted nets after the ECO's detailed route"
    }
    global_connect
    top_eco_extract 5_2_route_eco_after
    top_eco_report after
}
