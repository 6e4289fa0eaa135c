# Gated clock trees brought to the ungated registers' latency (POST_CTS_TCL)
#
# The tree builder puts the clock gates on a tree of their own from the root
# and builds each gate's tree apart, so the registers behind a gate do not
# see the clock when the ungated ones do. Behind the engines' datapath gates
# (1,220 flops each) the placed tile's registers came 37 ps ahead of the
# ungated ones at SS, which are the tile's edge registers; the port budgets,
# taken from the mean arrival, then asked for hold buffers on the tile's
# inputs that cost their setup. Each gate whose registers are more than
# the tolerance ahead of the ungated registers' mean gets delay buffers in
# front of its clock pin: one first, to learn what a buffer gives there, then
# as many more as the rest of the lead asks for, rounded to the nearest. Hook scripts are sourced
# inside a proc, so the procedures keep their state in their arguments.

# Late latency of the rising clock edge at a pin, in ps
proc tile_rise_latency {pin} {
    return [get_property $pin arrival_max_rise]
}

# The clock gate in front of a flop's clock pin, or "" if it has none:
# walks up through buffers and inverters
proc tile_flop_gate {pin} {
    set net [get_nets -of_objects $pin]
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver instance]
        set master [get_property $inst ref_name]
        if {[string match ICG* $master]} {
            return [get_full_name $inst]
        }
        if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
            return ""
        }
        set net [get_nets -of_objects [get_pins [get_full_name $inst]/A]]
    }
    return ""
}

proc tile_mean {values} {
    return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
}

# Latencies of the flops, grouped by their clock gate ("" for none)
proc tile_gate_groups {} {
    report_worst_slack -max
    set groups {}
    foreach pin [get_pins -hierarchical */CLK] {
        if {![regexp {^(DFF|SDF)} [get_property [$pin instance] ref_name]]} continue
        dict lappend groups [tile_flop_gate $pin] [tile_rise_latency $pin]
    }
    if {![dict exists $groups ""]} {
        utl::error FLW 1220 "No ungated flop on the clock"
    }
    return $groups
}

proc tile_balance_gates {cell tolerance} {
    set groups [tile_gate_groups]
    set target [tile_mean [dict get $groups ""]]
    utl::info FLW 1221 [format "Ungated flops: %d, mean late latency %.1f ps" \
        [llength [dict get $groups ""]] $target]
    set early {}
    dict for {gate latencies} $groups {
        if {$gate eq ""} continue
        set mean [tile_mean $latencies]
        if {$mean < $target - $tolerance} {
            dict set early $gate $mean
        }
    }
    set index 0
    set gains {}
    set counts {}
    dict for {gate mean} $early {
        dict set counts $gate 0
    }
    foreach round {first rest} {
        dict for {gate mean} $early {
            set lead [expr {$target - $mean}]
            if {$round eq "first"} {
                set count 1
            } else {
                set gain [dict get $gains $gate]
                set count [expr {$gain > 1.0 ? max(0, int(round($lead / $gain))) : 0}]
            }
            set box [[sta::sta_to_db_inst [get_cells $gate]] getBBox]
            set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
            for {set i 0} {$i < $count} {incr i} {
                insert_buffer -buffer_cell $cell -load_pins [get_pins $gate/CLK] -location $location \
                    -buffer_name clk_gate_delay_$index -net_name clk_gate_delay_net_$index
                incr index
            }
            dict set counts $gate [expr {[dict get $counts $gate] + $count}]
        }
        estimate_parasitics -placement
        set groups [tile_gate_groups]
        dict for {gate before} $early {
            set after [tile_mean [dict get $groups $gate]]
            if {$round eq "first"} {
                dict set gains $gate [expr {$after - $before}]
                dict set early $gate $after
            }
            utl::info FLW 1222 [format "Gate %s (%d flops): %.1f -> %.1f ps, %d delay buffers" \
                $gate [llength [dict get $groups $gate]] $before $after [dict get $counts $gate]]
        }
    }
    set all {}
    dict for {gate latencies} $groups {
        lappend all {*}$latencies
    }
    utl::info FLW 1223 [format "Flops: mean late latency %.1f ps after balancing, %.1f to %.1f, %d delay buffers" \
        [tile_mean $all] [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] $index]
}
