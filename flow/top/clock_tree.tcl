# Clock tree of clk at the top
#
# The tree builder clocks the top's flops only. The tiles are taken off the
# clock net before it and hang on a trunk of their own along the middle
# channel, padded so that each tile's registers see the clock when the top's
# flops do: the tile pin is reached early by the tile's own insertion delay.
# Leaves that the builder left early (the clock-gated registers, mostly) are
# then delayed to the mean. Hook scripts are sourced inside a proc, so the
# state shared between the hooks is global.

# The path iterators below read arrivals that only a full timing update
# computes, so every measurement starts with one.
proc top_update_timing {} {
    report_worst_slack -max
}

# Late latency of a rising clk edge at a pin, in ps, or "" off clk
proc top_rise_latency {pin} {
    set vertex [lindex [$pin vertices] 0]
    set late {}
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {\mclk \^ \(clock prop\)} [$path tag]]} {
            lappend late [sta::time_sta_ui [$path arrival]]
        }
    }
    $paths finish
    if {![llength $late]} {
        return ""
    }
    return [tcl::mathfunc::max {*}$late]
}

proc top_mean {values} {
    return [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
}

# Tile clock pins off the clock net before the tree
proc top_detach_tile_clocks {} {
    set ::top_tile_clocks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "mlse_tile"} continue
        set iterm [$inst findITerm clk]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            utl::error FLW 1100 "Tile [$inst getName] has no clock net"
        }
        lappend ::top_tile_clocks [list [$inst getName] [$net getName]]
        $iterm disconnect
    }
    utl::info FLW 1101 "Clock pins of [llength $::top_tile_clocks] tiles taken off the clock net"
}

# Flops on clk, grouped by the net on their clock pin
proc top_leaf_groups {} {
    top_update_timing
    set groups {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL"} continue
        dict lappend groups [$net getName] [$inst getName]
    }
    set leaves {}
    dict for {net names} $groups {
        set latencies {}
        foreach name $names {
            set latency [top_rise_latency [get_pins $name/CLK]]
            if {$latency ne ""} {
                lappend latencies $latency
            }
        }
        if {[llength $latencies]} {
            dict set leaves $net [list [top_mean $latencies] [llength $latencies] $names]
        }
    }
    return $leaves
}

proc top_flop_mean {leaves} {
    set sum 0.0
    set count 0
    dict for {net entry} $leaves {
        lassign $entry mean size
        set sum [expr {$sum + $mean * $size}]
        incr count $size
    }
    if {$count == 0} {
        utl::error FLW 1112 "No flop on clk has a propagated clock arrival"
    }
    return [list [expr {$sum / $count}] $count]
}

proc top_centroid {names} {
    set block [ord::get_db_block]
    set x 0.0
    set y 0.0
    foreach name $names {
        set box [[$block findInst $name] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [ord::dbu_to_microns [expr {round($x / [llength $names])}]] \
        [ord::dbu_to_microns [expr {round($y / [llength $names])}]]]
}

# Early leaves
# A leaf more than tolerance ps ahead of the flops' mean gets delay buffers
# between its driver and its flops: one first, to learn what a buffer gives
# on that leaf, then as many more as the rest of its lead asks for. The
# first buffer stays only where it takes at least half the tolerance off the
# leaf's distance from the mean. A buffer gives 34 to 42 ps, so on a leaf
# barely past the tolerance it moved the flops from early to about as late:
# in release 1.2 (top-w7c, rel-1.2) it took clknet_leaf_66_clk_regs from
# 407.2 to 443.6 ps against a mean of 427.7, and that leaf launches the east
# arm relay's path to u_output_buffer/record[11], whose capture leaf it
# then followed by 88 ps (the path was -5.2 ps before the ECO).
proc top_balance_leaves {cell tolerance macro_cell} {
    set leaves [top_leaf_groups]
    lassign [top_flop_mean $leaves] target count
    utl::info FLW 1102 [format "Flops on clk: %d, mean late latency %.1f ps before leaf balancing" $count $target]

    set early {}
    dict for {net entry} $leaves {
        lassign $entry mean size names
        if {$mean < $target - $tolerance} {
            dict set early $net [list $mean $names]
        }
    }
    set index 0
    set removed 0
    set ::top_leaf_buffers {}
    foreach round {first rest} {
        set inserted {}
        dict for {net entry} $early {
            lassign $entry mean names
            set lead [expr {$target - $mean}]
            if {$round eq "first"} {
                set count 1
            } else {
                set gain [dict get $::top_leaf_gain $net]
                set count [expr {$gain > 1.0 ? max(0, int(round(($lead - $tolerance / 2.0) / $gain))) : 0}]
            }
            set driven [get_nets -of_objects [get_pins [lindex $names 0]/CLK]]
            # A leaf that also clocks an SRAM gets the tree's own buffer: a
            # BUFx4 in front of a 25 fF clock pin gave 79 ps of clock slew
            # at TT (top-a21n, clk_leaf_delay_1912144)
            set leaf_cell $cell
            foreach iterm [[sta::sta_to_db_net $driven] getITerms] {
                if {[[[$iterm getInst] getMaster] isBlock]} {
                    set leaf_cell $macro_cell
                }
            }
            for {set i 0} {$i < $count} {incr i} {
                # The timer's net object, not its name: a net that repair
                # cloned is named like clonenet_1_u_adaptation/broadcast_clk,
                # which a name lookup reads as a path and does not find
                insert_buffer -buffer_cell $leaf_cell -net $driven -location [top_centroid $names] \
                    -buffer_name clk_leaf_delay_$index -net_name clk_leaf_delay_net_$index
                incr index
                set driven [get_nets -of_objects [get_pins [lindex $names 0]/CLK]]
                # the buffer's name carries a suffix of the resizer's, so it
                # is found as the driver of the flops' new net
                dict lappend ::top_leaf_buffers $net [top_net_driver [sta::sta_to_db_net $driven]]
            }
            dict lappend inserted $net [list $mean $names $count]
        }
        estimate_parasitics -placement
        top_update_timing
        dict for {net records} $inserted {
            lassign [lindex $records 0] before names count
            set latencies {}
            foreach name $names {
                lappend latencies [top_rise_latency [get_pins $name/CLK]]
            }
            set after [top_mean $latencies]
            if {$round eq "first"} {
                dict set ::top_leaf_gain $net [expr {$after - $before}]
                dict set early $net [list $after $names]
                if {abs($after - $target) > abs($before - $target) - $tolerance / 2.0} {
                    foreach buffer [dict get $::top_leaf_buffers $net] {
                        top_remove_leaf_buffer $buffer
                    }
                    dict unset early $net
                    incr removed
                    utl::info FLW 1117 [format "Leaf %s (%d flops): %.1f ps with a delay buffer against %.1f\
                        without it and a mean of %.1f, buffer taken out" $net [llength $names] $after $before $target]
                    continue
                }
            }
            utl::info FLW 1103 [format "Leaf %s (%d flops): %.1f -> %.1f ps, %d buffers" \
                $net [llength $names] $before $after $count]
        }
        if {$round eq "first" && $removed} {
            estimate_parasitics -placement
            top_update_timing
        }
    }
    lassign [top_flop_mean [top_leaf_groups]] mean count
    utl::info FLW 1104 [format "Flops on clk: mean late latency %.1f ps after leaf balancing, %d delay buffers,\
        %d leaves left without one" $mean [expr {$index - $removed}] $removed]
    return $mean
}

proc top_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    utl::error FLW 1119 "Net [$net getName] has no driver"
}

# Takes one delay buffer out again: its loads go back onto its input net.
proc top_remove_leaf_buffer {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::error FLW 1118 "Delay buffer $name not found"
    }
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $in_net
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
}

# Flops on the tree's inner nets
# The tree builder can hang a lone flop on a net that drives leaf buffers:
# top-a21n's u_input_buffer/feed_data[0] sat on clknet_3_1_1_clk_regs, 135 um
# from its driver, at 115 ps of clock slew at TT. Each such net's flops get
# a leaf buffer of their own, beside them.
proc top_leaf_stray_flops {cell} {
    set block [ord::get_db_block]
    set strays {}
    foreach net [$block getNets] {
        set flops {}
        set inner 0
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {[string match clkbuf_* [$inst getName]]} {
                set inner 1
            } elseif {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]] \
                && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend flops [$inst getName]
            }
        }
        if {$inner && [llength $flops]} {
            dict set strays [$net getName] $flops
        }
    }
    set index 0
    dict for {net names} $strays {
        set pins {}
        foreach name $names {
            lappend pins [get_pins $name/CLK]
        }
        insert_buffer -buffer_cell $cell -load_pins $pins -location [top_centroid $names] \
            -buffer_name clk_stray_leaf_$index -net_name clk_stray_leaf_net_$index
        utl::info FLW 1115 "[llength $names] flops on inner clock net $net moved behind a leaf buffer of their own"
        incr index
    }
    utl::info FLW 1116 "Leaf buffers for flops on inner clock nets: $index"
}

# Tile clock insertion delay at the slow corner, from the tile's view: the
# mean of its early and late clock tree path arcs
proc top_tile_insertion {} {
    set view ""
    foreach lib $::env(ADDITIONAL_LIBS) {
        if {[string match *mlse_tile_slow.lib $lib]} {
            set view $lib
        }
    }
    if {$view eq ""} {
        utl::error FLW 1105 "No slow tile view in ADDITIONAL_LIBS"
    }
    set file [open $view]
    set text [read $file]
    close $file
    set values {}
    foreach kind {min max} {
        if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.\]+)\"\\)" \
            $text -> value]} {
            utl::error FLW 1106 "No ${kind}_clock_tree_path rise arc in [file tail $view]"
        }
        lappend values $value
    }
    return [top_mean $values]
}

proc top_place_buffer {name cell x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    return $inst
}

proc top_pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Tile trunk
# From a root buffer beside the clk pin up to the middle channel, then a
# balanced branch west and east, each ending in a buffer between a column's
# two tiles, whose clock pins face each other across the channel. Padding
# buffers near the root bring the tiles' registers to the top flops' mean.
proc top_build_tile_trunk {cell pad_cell} {
    set block [ord::get_db_block]
    if {![info exists ::top_tile_clocks] || ![llength $::top_tile_clocks]} {
        utl::error FLW 1107 "No tile clock pins were taken off before the tree"
    }
    set port [$block findBTerm clk]
    set port_net [$port getNet]
    lassign [top_pin_centre [lindex [$port getBPins] 0]] port_x port_y
    set core [$block getCoreArea]
    set core_bottom [ord::dbu_to_microns [$core yMin]]

    # Tile pins by column
    set columns {}
    foreach entry $::top_tile_clocks {
        set iterm [[$block findInst [lindex $entry 0]] findITerm clk]
        lassign [top_pin_centre $iterm] x y
        dict lappend columns [format %.3f $x] [list $iterm $y]
    }
    set column_xs [lsort -real [dict keys $columns]]
    if {[llength $column_xs] != 4} {
        utl::error FLW 1108 "Expected four tile columns, found [llength $column_xs]"
    }
    set axis 0.0
    foreach entry $::top_tile_clocks {
        lassign [top_pin_centre [[$block findInst [lindex $entry 0]] findITerm clk]] - y
        set axis [expr {$axis + $y / [llength $::top_tile_clocks]}]
    }

    # Buffers and nets. A net never takes its driver's name, since instances
    # and nets share one name space in the Verilog netlist.
    set root [top_place_buffer clk_tile_root $cell $port_x [expr {$core_bottom + 1.0}]]
    [$root findITerm A] connect $port_net
    set rise_net [odb::dbNet_create $block clk_tile_rise_net]
    [$root findITerm Y] connect $rise_net
    set rise_y [expr {($core_bottom + $axis) / 2.0}]
    set rise [top_place_buffer clk_tile_rise $cell $port_x $rise_y]
    [$rise findITerm A] connect $rise_net
    set centre_net [odb::dbNet_create $block clk_tile_centre_net]
    [$rise findITerm Y] connect $centre_net

    set centre_x [top_mean $column_xs]
    set centre [top_place_buffer clk_tile_centre $cell $centre_x $axis]
    [$centre findITerm A] connect $centre_net
    set branch_net [odb::dbNet_create $block clk_tile_branch_net]
    [$centre findITerm Y] connect $branch_net

    foreach side {west east} pair [list [lrange $column_xs 0 1] [lrange $column_xs 2 3]] {
        set branch [top_place_buffer clk_tile_$side $cell [top_mean $pair] $axis]
        [$branch findITerm A] connect $branch_net
        set side_net [odb::dbNet_create $block clk_tile_${side}_net]
        [$branch findITerm Y] connect $side_net
        foreach x $pair {
            set column [lsearch -exact $column_xs $x]
            set leaf [top_place_buffer clk_tile_column_$column $cell $x $axis]
            [$leaf findITerm A] connect $side_net
            set leaf_net [odb::dbNet_create $block clk_tile_column_${column}_net]
            [$leaf findITerm Y] connect $leaf_net
            foreach pin [dict get $columns $x] {
                [lindex $pin 0] connect $leaf_net
            }
        }
    }

    # Padding
    # The side that is early gets buffers near the clk pin: the trunk below
    # its root, or the register tree ahead of the tree builder's root.
    set insertion [top_tile_insertion]
    set pins {}
    foreach entry $::top_tile_clocks {
        lappend pins [get_pins [lindex $entry 0]/clk]
    }
    set register_roots {}
    set register_x 0.0
    set register_y 0.0
    foreach iterm [$port_net getITerms] {
        if {[$iterm getInst] ne $root} {
            lappend register_roots [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            lassign [top_pin_centre $iterm] register_x register_y
        }
    }
    if {![llength $register_roots]} {
        utl::error FLW 1113 "The clk port drives no register tree beside the tile trunk"
    }
    set trunk_pad 0
    set register_pad 0
    for {set step 0} {$step < 24} {incr step} {
        estimate_parasitics -placement
        lassign [top_flop_mean [top_leaf_groups]] flop_mean
        set latencies {}
        foreach pin $pins {
            lappend latencies [top_rise_latency $pin]
        }
        set arrival [expr {[top_mean $latencies] + $insertion}]
        if {$step == 0} {
            set bare_arrival $arrival
            set bare_mean $flop_mean
            set early_side [expr {$arrival < $flop_mean ? "trunk" : "register"}]
        }
        # Only the side that was early at the start is padded, until it is
        # within 10 ps or one step past the other, since a step can be wider
        # than the window and padding both sides in turn only adds insertion.
        if {$early_side eq "trunk" && $arrival >= $flop_mean - 10.0} break
        if {$early_side eq "register" && $arrival <= $flop_mean + 10.0} break
        if {$early_side eq "trunk"} {
            insert_buffer -buffer_cell $pad_cell -net clk_tile_rise_net \
                -location [list $port_x [expr {$core_bottom + 3.0 + $trunk_pad}]] \
                -buffer_name clk_tile_pad_$trunk_pad -net_name clk_tile_pad_net_$trunk_pad
            incr trunk_pad
        } else {
            # Beside the register tree's root, behind the port's long wire,
            # so that each buffer adds its own delay and nothing else. Each
            # new buffer goes straight ahead of the root, since insert_buffer
            # may rename the ones before it.
            insert_buffer -buffer_cell $pad_cell -load_pins $register_roots \
                -location [list $register_x [expr {$register_y + 0.27 * ($register_pad + 1)}]] \
                -buffer_name clk_register_pad_$register_pad -net_name clk_register_pad_net_$register_pad
            incr register_pad
        }
    }
    utl::info FLW 1109 [format "Tile registers at %.1f ps (trunk %.1f, insertion %.1f) against the flops' %.1f ps bare; %.1f against %.1f ps with %d trunk and %d register-tree padding buffers, tile pins %.1f to %.1f ps" \
        $bare_arrival [expr {$bare_arrival - $insertion}] $insertion $bare_mean $arrival $flop_mean $trunk_pad $register_pad \
        [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
    if {abs($arrival - $flop_mean) > 25.0} {
        utl::warn FLW 1110 [format "Tile registers %.1f ps from the flops' mean" [expr {$arrival - $flop_mean}]]
    }
}
