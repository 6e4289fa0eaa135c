# Buffer trees for the test controls
#
# scan_en and test_mode are held by case analysis in both sign-off modes, and
# buffer_ports and repair_design leave such nets alone, so their trees are
# built here and nothing repairs them later. Each clock domain gets a subtree
# of its own.

source [file join [file dirname [info script]] .. common scan.tcl]

# Sizes in um
# Global routing took the tree's longer nets through the channels at up to
# three times their length, so a region spans 60 um at most and repeaters
# stand every 40 um on the way between regions and up to the port.
set ::top_test_tree {
    leaf_loads 24
    leaf_span 30.0
    region_loads 8
    region_span 60.0
    repeater_step 40.0
    leaf_cell BUFx4f_ASAP7_75t_L
    cell BUFx12f_ASAP7_75t_L
}

proc top_tree_option {name} {
    return [dict get $::top_test_tree $name]
}

# Location of a pin in um
proc top_pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Items are {pin x y}. Returns the span (the larger side of the bounding
# box) and the centre.
proc top_items_extent {items} {
    set xs {}
    set ys {}
    foreach item $items {
        lappend xs [lindex $item 1]
        lappend ys [lindex $item 2]
    }
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]
    return [list [expr {max($x1 - $x0, $y1 - $y0)}] [expr {$x1 - $x0 >= $y1 - $y0 ? 1 : 2}] \
        [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
}

# Halves along the longer side, at the median
proc top_items_split {items axis} {
    set sorted [lsort -real -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

# Groups of at most count items and span um
proc top_items_cluster {items count span} {
    lassign [top_items_extent $items] extent axis
    if {[llength $items] <= $count && $extent <= $span} {
        return [list $items]
    }
    set groups {}
    foreach half [top_items_split $items $axis] {
        lappend groups {*}[top_items_cluster $half $count $span]
    }
    return $groups
}

# A location inside the core and off the macros. A buffer dropped on a tile
# would be legalized up to half a tile away, so it goes to the nearest edge.
proc top_free_location {x y} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set left [expr {[ord::dbu_to_microns [$core xMin]] + 1.0}]
    set right [expr {[ord::dbu_to_microns [$core xMax]] - 2.0}]
    set bottom [expr {[ord::dbu_to_microns [$core yMin]] + 0.5}]
    set top [expr {[ord::dbu_to_microns [$core yMax]] - 0.5}]
    set x [expr {max($left, min($x, $right))}]
    set y [expr {max($bottom, min($y, $top))}]
    set halo 1.5
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x0 [expr {[ord::dbu_to_microns [$box xMin]] - $halo}]
        set y0 [expr {[ord::dbu_to_microns [$box yMin]] - $halo}]
        set x1 [expr {[ord::dbu_to_microns [$box xMax]] + $halo}]
        set y1 [expr {[ord::dbu_to_microns [$box yMax]] + $halo}]
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves {}
        foreach {distance new_x new_y} [list [expr {$x - $x0}] $x0 $y [expr {$x1 - $x}] $x1 $y \
                [expr {$y - $y0}] $x $y0 [expr {$y1 - $y}] $x $y1] {
            if {$new_x >= $left && $new_x <= $right && $new_y >= $bottom && $new_y <= $top} {
                lappend moves [list $distance $new_x $new_y]
            }
        }
        if {[llength $moves]} {
            lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
        }
    }
    return [list $x $y]
}

# A buffer at x y that takes over the given load pins; returns it as an item
# of its own input pin
proc top_tree_buffer {net pins cell name x y} {
    lassign [top_free_location $x $y] x y
    set net_option [expr {[llength $pins] > 1 ? [list -net $net] : {}}]
    set buffer [insert_buffer -buffer_cell $cell {*}$net_option -load_pins $pins \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net]
    incr ::top_tree_buffers
    return [list [get_pins -of_objects $buffer -filter "direction == input"] $x $y]
}

# Repeaters on the way from x y to the item, one every repeater_step at
# most; returns the item that a driver at x y then takes
proc top_tree_reach {net item x y name} {
    lassign $item pin item_x item_y
    set distance [expr {abs($item_x - $x) + abs($item_y - $y)}]
    set steps [expr {int(ceil($distance / [top_tree_option repeater_step]))}]
    for {set step [expr {$steps - 1}]} {$step >= 1} {incr step -1} {
        set item [top_tree_buffer $net [list [lindex $item 0]] [top_tree_option cell] ${name}_repeat$step \
            [expr {$x + ($item_x - $x) * $step / $steps}] [expr {$y + ($item_y - $y) * $step / $steps}]]
    }
    return $item
}

# Builds the subtree over the items: a region of at most region_loads items
# within region_span gets one buffer, a larger set is halved and a buffer
# midway between the halves' roots drives both. Returns the root as an item.
proc top_tree_node {net items name} {
    lassign [top_items_extent $items] extent axis x y
    if {[llength $items] == 1} {
        return [lindex $items 0]
    }
    if {[llength $items] <= [top_tree_option region_loads] && $extent <= [top_tree_option region_span]} {
        set pins {}
        foreach item $items {
            lappend pins [lindex $item 0]
        }
        return [top_tree_buffer $net $pins [top_tree_option cell] $name $x $y]
    }
    set roots {}
    set index 0
    foreach half [top_items_split $items $axis] {
        lappend roots [top_tree_node $net $half ${name}_$index]
        incr index
    }
    lassign [top_items_extent $roots] extent axis x y
    set pins {}
    set index 0
    foreach root $roots {
        lappend pins [lindex [top_tree_reach $net $root $x $y ${name}_$index] 0]
        incr index
    }
    return [top_tree_buffer $net $pins [top_tree_option cell] $name $x $y]
}

# The domain of a load: the clock port that reaches it, or "" for a load
# without a clock
proc top_load_domain {iterm} {
    set inst [$iterm getInst]
    if {[$inst findITerm CLK] eq "NULL"} {
        return ""
    }
    return [scan_clock_root $inst]
}

proc top_buffer_test_control {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        utl::error FLW 964 "No net on test control $port"
    }
    set net [get_nets [[$bterm getNet] getName]]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set port_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set port_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    set base [regsub -all {\W} $port _]
    set ::top_tree_buffers 0

    # Loads by clock domain
    set domains {}
    set loads 0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set iterm [sta::sta_to_db_pin $pin]
        dict lappend domains [top_load_domain $iterm] [list $pin {*}[top_pin_location $iterm]]
        incr loads
    }
    if {!$loads} {
        utl::error FLW 965 "Test control $port has no loads"
    }

    # Loads without a clock (tiles, logic) join the largest domain.
    if {[dict exists $domains ""] && [dict size $domains] > 1} {
        set largest ""
        dict for {domain items} $domains {
            if {$domain ne "" && ($largest eq "" || [llength $items] > [llength [dict get $domains $largest]])} {
                set largest $domain
            }
        }
        dict lappend domains $largest {*}[dict get $domains ""]
        dict unset domains ""
    }

    foreach domain [lsort [dict keys $domains]] {
        set items [dict get $domains $domain]
        set tag [expr {$domain eq "" ? "${base}_tree" : "${base}_${domain}"}]

        # Leaf clusters
        set leaves {}
        set index 0
        foreach cluster [top_items_cluster $items [top_tree_option leaf_loads] [top_tree_option leaf_span]] {
            lassign [top_items_extent $cluster] extent axis x y
            set pins {}
            foreach item $cluster {
                lappend pins [lindex $item 0]
            }
            lappend leaves [top_tree_buffer $net $pins [top_tree_option leaf_cell] ${tag}_leaf$index $x $y]
            incr index
        }

        # Regions, the bisection above them and a driver beside the port
        set root [top_tree_node $net $leaves ${tag}_node]
        set sink [top_tree_reach $net $root $port_x $port_y ${tag}_drive]
        top_tree_buffer $net [list [lindex $sink 0]] [top_tree_option cell] ${tag}_drive $port_x $port_y
        lassign $root pin root_x root_y
        utl::info FLW 966 [format "%s on %s: %d loads in %d clusters, root at (%.1f, %.1f)" \
            $port [expr {$domain eq "" ? "no clock" : $domain}] [llength $items] [llength $leaves] $root_x $root_y]
    }
    utl::info FLW 967 "$port tree: $::top_tree_buffers buffers"
}
