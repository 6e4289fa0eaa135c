# SRAM clock gates: off the clock net before the tree, onto the register tree
# after it
#
# Each SRAM's clock comes through a clock gate of its own (the RAM wrappers'
# u_gate), so that the macro sees only the edges of the cycles that it is
# enabled in. The tree builder would otherwise give the gates, with the
# tiles, a macro tree of their own, which clocked the SRAMs well before the
# flops that they talk to. Each gate's clock pin is taken off the clock net
# before the tree and, after it, joined to the net that drives a leaf buffer
# of the register tree near the gate: the gate then stands where a leaf
# buffer stands, and the SRAM is clocked about when the flops are. The gate
# is an ICGx5, so that it drives the macro's 25 fF clock pin itself.
# Hook scripts are sourced inside a proc, so the gate list is global.

set ::top_sram_gate_cell ICGx5_ASAP7_75t_L

# The clock gate that drives an SRAM's clock pin
proc top_sram_gate {inst} {
    set net [[$inst findITerm clk] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 980 "SRAM [$inst getName] has no clock net"
    }
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        }
    }
    if {[llength $drivers] != 1 || ![string match ICG* [[[lindex $drivers 0] getMaster] getName]]} {
        utl::error FLW 986 "SRAM [$inst getName] is not clocked by a clock gate of its own"
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads != 1} {
        utl::error FLW 987 "The clock gate of SRAM [$inst getName] drives $loads pins"
    }
    return [lindex $drivers 0]
}

proc top_detach_sram_clocks {} {
    set ::top_sram_clocks {}
    set master [[ord::get_db] findMaster $::top_sram_gate_cell]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match fakeram* [[$inst getMaster] getName]]} continue
        set gate [top_sram_gate $inst]
        $gate swapMaster $master
        set iterm [$gate findITerm CLK]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            utl::error FLW 988 "Clock gate [$gate getName] of SRAM [$inst getName] has no clock net"
        }
        lappend ::top_sram_clocks [list [$gate getName] [$net getName] [$inst getName]]
        $iterm disconnect
    }
    utl::info FLW 981 "Clock pins of the gates of [llength $::top_sram_clocks] SRAMs taken off the clock net"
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

    # Nets that drive a leaf buffer of the ungated tree, with the leaf
    # buffers' positions
    set parents {}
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
                if {![$iterm isOutputSignal]} continue
                set driver [$iterm getInst]
                if {![regexp {^BUF} [[$driver getMaster] getName]]} continue
                set parent [[$driver findITerm A] getNet]
                if {$parent eq "NULL"} continue
                set box [$driver getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                dict lappend parents $root [list $parent $x $y]
            }
        }
    }

    foreach entry $::top_sram_clocks {
        lassign $entry name root sram
        if {![dict exists $parents $root]} {
            utl::error FLW 983 "No net of $root drives a leaf buffer, for the gate of $sram"
        }
        set iterm [[$block findInst $name] findITerm CLK]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best ""
        set best_distance 0
        foreach parent [dict get $parents $root] {
            lassign $parent net leaf_x leaf_y
            set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            utl::error FLW 985 "No leaf buffer of $root near the gate of $sram"
        }
        $iterm connect $best
        utl::info FLW 984 [format "%s/CLK (%s) on %s, beside a leaf buffer %.1f um away" $name $sram \
            [$best getName] [ord::dbu_to_microns $best_distance]]
    }
}
