# Scan insertion by odb: flop swap after the floorplan, stitch after global placement
# The kit's only scan flop, SDFH, has QN alone, so every chain inverts at each
# stage. Flops whose instance name matches an -exclude pattern (synchronizer
# stages) stay plain and join no chain.

proc swap_scan_flops {args} {
    array set option {-enable scan_en -exclude {}}
    array set option $args
    set block [ord::get_db_block]
    set db [ord::get_db]

    set enable_net [scan_port_net $block $option(-enable)]

    set swapped 0
    set kept 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^DFFHQN(x\d+)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} continue
        set name [$inst getName]
        set excluded 0
        foreach pattern $option(-exclude) {
            if {[string match $pattern $name]} {
                set excluded 1
            }
        }
        if {$excluded} {
            incr kept
            continue
        }

        set scan_master [$db findMaster SDFH${drive}_ASAP7_75t_$flavour]
        if {$scan_master eq "NULL"} {
            utl::error FLW 910 "No scan twin SDFH${drive}_ASAP7_75t_$flavour for $name"
        }

        set connections {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend connections [[$iterm getMTerm] getName] $net
            }
        }
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]

        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $connections {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SE] connect $enable_net
        $scan_inst setOrient $orient
        $scan_inst setLocation {*}$location
        $scan_inst setPlacementStatus $status
        incr swapped
    }
    utl::info FLW 911 "Scan swap: $swapped flops now SDFH, $kept excluded."
    return $swapped
}

# The net on a port, created if synthesis left the port bare
proc scan_port_net {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        utl::error FLW 912 "No port $port"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    return $net
}

# The clock port that reaches a flop, through buffers, inverters and clock gates
proc scan_clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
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
        set master_name [[$cell getMaster] getName]
        if {[string match ICG* $master_name]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
            set net [[$cell findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc scan_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc stitch_scan_chains {args} {
    array set option {-chains {} -bin 2.16 -buffer BUFx2_ASAP7_75t_L}
    array set option $args
    set block [ord::get_db_block]
    set db [ord::get_db]
    set bin [ord::microns_to_dbu $option(-bin)]

    # Scan flops by clock domain
    array set domain_flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set root [scan_clock_root $inst]
        if {$root eq ""} {
            utl::error FLW 913 "No clock port reaches scan flop [$inst getName]"
        }
        lappend domain_flops($root) $inst
    }

    array set domain_chains {}
    foreach chain $option(-chains) {
        lassign $chain scan_in scan_out clock
        lappend domain_chains($clock) [list $scan_in $scan_out]
    }
    foreach clock [array names domain_flops] {
        if {![info exists domain_chains($clock)]} {
            utl::error FLW 914 "[llength $domain_flops($clock)] scan flops on $clock have no chain"
        }
    }

    foreach clock [lsort [array names domain_chains]] {
        if {![info exists domain_flops($clock)]} {
            utl::error FLW 915 "Chains are given for $clock, which clocks no scan flop"
        }

        # North to south, then cut into one band a chain
        set placed {}
        foreach inst $domain_flops($clock) {
            lassign [scan_centre $inst] x y
            lappend placed [list $inst $x $y [$inst getName]]
        }
        set placed [lsort -integer -decreasing -index 2 [lsort -index 3 $placed]]
        set chains $domain_chains($clock)
        set count [llength $chains]
        set total [llength $placed]

        for {set index 0} {$index < $count} {incr index} {
            lassign [lindex $chains $index] scan_in scan_out
            set first [expr {$index * $total / $count}]
            set last [expr {($index + 1) * $total / $count - 1}]
            set band [lrange $placed $first $last]

            # Serpentine: rows of one bin height, west to east and back
            set top [lindex $band 0 2]
            set keyed {}
            foreach entry $band {
                lassign $entry inst x y name
                set row [expr {($top - $y) / $bin}]
                set along [expr {$row % 2 ? -$x : $x}]
                lappend keyed [list $row $along $name $inst]
            }
            set ordered {}
            foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
                lappend ordered [lindex $entry 3]
            }

            set previous [scan_port_net $block $scan_in]
            foreach inst $ordered {
                set si [$inst findITerm SI]
                if {[$si getNet] ne "NULL"} {
                    $si disconnect
                }
                $si connect $previous
                set qn [$inst findITerm QN]
                set previous [$qn getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
                    $qn connect $previous
                }
            }
            scan_drive_port $block $scan_out $previous $option(-buffer) [lindex $ordered end]
            utl::info FLW 916 "Scan chain $scan_in -> $scan_out on $clock: [llength $ordered] flops."
        }
    }
    scan_check_single_driver $block
}

# Drives a chain output through a buffer beside the last flop. The RTL ties
# each scan output low; synthesis may have put buffers between the tie and the
# port. Every earlier driver of the port is removed: tie cells, and buffers or
# inverters whose only input traces back to a tie and which drive nothing else.
# Any other driver stops the flow, and so does a net left with two drivers.
proc scan_drive_port {block port net buffer last} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        utl::error FLW 917 "No port $port"
    }
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        scan_remove_tie_tree $block $old $port
    }

    set master [[ord::get_db] findMaster $buffer]
    set name "scan_out_buffer_[regsub -all {\W} $port _]"
    set cell [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block "${name}_out"]
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $out
    $bterm connect $out
    $cell setLocation {*}[$last getLocation]
    $cell setPlacementStatus PLACED
    scan_check_single_driver $block [list $net $out]
}

# Removes the tie-off that drove a scan output (net old, now cut from the
# port): walks back through single-input cells to a TIE cell and destroys
# every cell on the way that no longer drives a load.
proc scan_remove_tie_tree {block old port} {
    set net $old
    while {$net ne "NULL"} {
        set drivers {}
        set loads 0
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                utl::error FLW 918 "Scan output $port was driven from input port [$bterm getName]"
            }
            incr loads
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers $iterm
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads > 0} {
            # The tie-off also feeds logic or another port: cut only this
            # port, keep the net.
            return
        }
        if {![llength $drivers]} {
            odb::dbNet_destroy $net
            return
        }
        if {[llength $drivers] != 1} {
            utl::error FLW 918 "Scan output $port: net [$net getName] has [llength $drivers] drivers"
        }
        set cell [[lindex $drivers 0] getInst]
        set master [[$cell getMaster] getName]
        set inputs {}
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend inputs [$iterm getNet]
            }
        }
        if {[string match TIE* $master]} {
            set next "NULL"
        } elseif {[regexp {^(BUF|INV|HB)} $master] && [llength $inputs] == 1} {
            set next [lindex $inputs 0]
        } else {
            utl::error FLW 918 "Scan output $port was driven by [$cell getName] ($master), not a tie-off"
        }
        set outputs 0
        foreach iterm [$cell getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
                incr outputs
            }
        }
        if {$outputs} {
            return
        }
        odb::dbInst_destroy $cell
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
        set net $next
    }
}

# Stops the flow if any of the given nets (all nets if none are given) has
# more than one driver: cell outputs and the block's input ports.
proc scan_check_single_driver {block {nets {}}} {
    if {![llength $nets]} {
        set nets [$block getNets]
    }
    set bad {}
    foreach net $nets {
        if {[$net getSigType] in {POWER GROUND}} continue
        set drivers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                incr drivers
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                incr drivers
            }
        }
        if {$drivers > 1} {
            lappend bad "[$net getName] ($drivers)"
        }
    }
    if {[llength $bad]} {
        utl::error FLW 919 "Nets with more than one driver: [lrange $bad 0 19] ([llength $bad] in all)"
    }
    return 0
}
