# SRAM clock pins: off the clock net before the tree, onto a leaf of the
# register tree after it
#
# The tree builder would otherwise give the SRAMs and the tiles a macro tree
# of their own, which clocked the SRAMs well before the flops that they talk to.
# Hook scripts are sourced inside a proc, so the SRAM list is global.

proc top_detach_sram_clocks {} {
    set ::top_sram_clocks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match fakeram* [[$inst getMaster] getName]]} continue
        set iterm [$inst findITerm clk]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            utl::error FLW 980 "SRAM [$inst getName] has no clock net"
        }
        lappend ::top_sram_clocks [list [$inst getName] [$net getName]]
        $iterm disconnect
    }
    utl::info FLW 981 "Clock pins of [llength $::top_sram_clocks] SRAMs taken off the clock net"
}

# The net that drives a flop's clock, if it reaches root through buffers and
# an even number of inverters only (no clock gate)
proc top_ungated_leaf {net root} {
    set leaf $net
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[$net getName] eq $root} {
            return [expr {$inversions % 2 ? "" : $leaf}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            incr inversions
        } else {
            return ""
        }
        set net [[$cell findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
    return ""
}

proc top_attach_sram_clocks {} {
    set block [ord::get_db_block]
    if {![info exists ::top_sram_clocks] || ![llength $::top_sram_clocks]} {
        utl::error FLW 982 "No SRAM clock pins were taken off before the tree"
    }
    set roots {}
    foreach entry $::top_sram_clocks {
        dict set roots [lindex $entry 1] {}
    }

    # Leaf nets of the ungated tree, with their drivers' positions
    set leaves {}
    set seen {}
    foreach inst [$block getInsts] {
        if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm CLK] getNet]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach root [dict keys $roots] {
            set leaf [top_ungated_leaf $net $root]
            if {$leaf eq ""} continue
            foreach iterm [$leaf getITerms] {
                if {[$iterm isOutputSignal]} {
                    set box [[$iterm getInst] getBBox]
                    set x [expr {([$box xMin] + [$box xMax]) / 2}]
                    set y [expr {([$box yMin] + [$box yMax]) / 2}]
                    dict lappend leaves $root [list $leaf $x $y]
                }
            }
        }
    }

    # One SRAM a leaf: a clock pin is 25 fF, and two on one BUFx12 leaf
    # (top-a21n, 56 fF of pins) gave its flops 83 ps of clock slew at TT
    set taken {}
    foreach entry $::top_sram_clocks {
        lassign $entry name root
        if {![dict exists $leaves $root]} {
            utl::error FLW 983 "No ungated leaf net of $root for $name"
        }
        set iterm [[$block findInst $name] findITerm clk]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best ""
        set best_distance 0
        foreach leaf [dict get $leaves $root] {
            lassign $leaf net leaf_x leaf_y
            if {[dict exists $taken [$net getName]]} continue
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            utl::error FLW 985 "No free ungated leaf net of $root for $name"
        }
        dict set taken [$best getName] 1
        $iterm connect $best
        utl::info FLW 984 [format "%s/clk on %s, driver %.1f um away" $name [$best getName] \
            [ord::dbu_to_microns $best_distance]]
    }
}
