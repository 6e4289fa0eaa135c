# Relay registers into the middle channel, before and after global placement
#
# A relay has one source and fans out across the die, so a placer that only
# shortens wire parks it at the near end of its loads' span, which leaves
# the long half of the path in one cycle. Each group is moved to the middle
# of its path instead, as a compact block of rows on the channel's axis. The
# groups are placed and held fixed before global placement, so that the
# placer puts the logic around them (the gates that feed them, the column
# joins' loads) where the relays really are, and placed again and released
# after it, so that detailed placement legalizes them. The core reset's synchronizer, whose
# synchronous reset reaches registers at both ends in one cycle, goes to the
# middle of the die for the same reason.

source [file join [file dirname [info script]] geometry.tcl]

# The gates between the synchronizer and the core reset's fan-out (the
# inverter and the test-mode select), found by following single-output cells
# forward until a net fans out widely, so that they move with the flops.
proc top_reset_drivers {flops} {
    set found {}
    set frontier {}
    foreach inst $flops {
        if {[string match *reset_n* [$inst getName]]} {
            lappend frontier $inst
        }
    }
    for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
        set next {}
        foreach inst $frontier {
            foreach iterm [$inst getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                set loads [$iterm getNet]
                set sinks {}
                foreach load [$loads getITerms] {
                    if {[$load isInputSignal]} {
                        lappend sinks [$load getInst]
                    }
                }
                if {[llength $sinks] > 8} continue
                foreach sink $sinks {
                    set master [$sink getMaster]
                    if {[$master isBlock] || [regexp {^(DFF|SDF)} [$master getName]]} continue
                    if {$sink ni $found} {
                        lappend found $sink
                        lappend next $sink
                    }
                }
            }
        }
        set frontier $next
    }
    return $found
}

# A register's synchronous reset or load enable is a gate ahead of its D pin,
# placed where the rest of its module lies. Such a gate that drives only
# that register moves beside it, or the far half of the path stays behind.
proc top_follow_inputs {insts {status PLACED}} {
    foreach inst $insts {
        set data [$inst findITerm D]
        if {$data eq "NULL" || [$data getNet] eq "NULL"} continue
        set net [$data getNet]
        if {[llength [$net getITerms]] != 2} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set gate [$iterm getInst]
            set master [$gate getMaster]
            if {[$master isBlock] || [regexp {^(DFF|SDF)} [$master getName]]} continue
            $gate setPlacementStatus PLACED
            $gate setLocation {*}[$inst getLocation]
            $gate setPlacementStatus $status
        }
    }
}

# A register kept with an inverted output (DFFHQN) drives its load through
# an inverter; an inverter or buffer that is the output's only load moves
# beside it too, so that the long wire starts at the register.
proc top_follow_outputs {insts {status PLACED}} {
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set net [$iterm getNet]
            if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} continue
            foreach load [$net getITerms] {
                if {[$load getInst] eq $inst} continue
                set gate [$load getInst]
                set master [$gate getMaster]
                if {[$master isBlock] || ![regexp {^(INV|BUF)} [$master getName]]} continue
                $gate setPlacementStatus PLACED
                $gate setLocation {*}[$inst getLocation]
                $gate setPlacementStatus $status
            }
        }
    }
}

proc top_place_block {insts x y height {status PLACED}} {
    set count [llength $insts]
    if {$count == 0} {
        return
    }
    set rows [expr {max(1, int($height / 0.27))}]
    set columns [expr {($count + $rows - 1) / $rows}]
    set pitch 1.4
    set x0 [expr {$x - $columns * $pitch / 2.0}]
    set y0 [expr {$y - $rows * 0.27 / 2.0}]
    set index 0
    foreach inst $insts {
        set column [expr {$index / $rows}]
        set row [expr {$index % $rows}]
        # a group held FIRM before global placement is released to move it
        $inst setPlacementStatus PLACED
        $inst setLocation [ord::microns_to_dbu [expr {$x0 + $column * $pitch}]] \
            [ord::microns_to_dbu [expr {$y0 + $row * 0.27}]]
        $inst setPlacementStatus $status
        incr index
    }
}

proc top_place_relays {{status PLACED}} {
    set block [ord::get_db_block]
    set geometry [top_geometry]
    set columns [dict get $geometry tile_columns]
    lassign [dict get $geometry tile_size] tile_width tile_height
    set axis [dict get $geometry axis]
    lassign [dict get $geometry input_columns] - input_east
    lassign [dict get $geometry input_size] input_width
    lassign [dict get $geometry output_position] output_x
    set feed_source [expr {$input_east + $input_width}]
    set east_logic [expr {$output_x - 10.0}]

    set groups {feed {} feed_east {} broadcast {} broadcast_east {} events {} arm {} reset {} decision_0 {} decision_1 {}}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
        if {[regexp {^relay_(data|start|load|keep|mark)[\\\[$]} $name]} {
            dict lappend groups feed $inst
        } elseif {[regexp {^relay_east_(data|start|load|keep|mark)[\\\[$]} $name]} {
            dict lappend groups feed_east $inst
        } elseif {[regexp {^relay_(tbl_write|tbl_index|tbl_entry|thresholds)[\\\[$]} $name]} {
            dict lappend groups broadcast $inst
        } elseif {[regexp {^relay_east_(tbl_write|tbl_index|tbl_entry|thresholds)[\\\[$]} $name]} {
            dict lappend groups broadcast_east $inst
        } elseif {[regexp {^u_join_([01])/(relay_)?(word_valid|word|report_valid|report_index|report_sample)[\\\[$]} $name -> column]} {
            # synthesis names a relay register after the output that it drives
            dict lappend groups decision_$column $inst
        } elseif {[regexp {^u_join_[23]/} $name]} {
            utl::error FLW 1122 "An east column's join has a register ($name), which synthesis should have removed"
        } elseif {[regexp {^u_grid_east/arm_relay[\\\[$]} $name]} {
            dict lappend groups arm $inst
        } elseif {[regexp {^(u_grid_east/rearm_west_n|u_grid/drop_pulse)[\\\[$]} $name]} {
            dict lappend groups events $inst
        } elseif {[regexp {^(u_core_reset/|tile_rst_n[\\\[$])} $name]} {
            dict lappend groups reset $inst
        }
    }

    # Targets along the channel. The first feed stage sits in the strip
    # between the input buffer and the first column, as a tall block that
    # keeps its registers out of the channel and beside the first column's
    # feed pins, so that the feed bus runs east once:
    # from there it feeds the west columns and the second stage, which sits
    # in the gap between the second and the third column and feeds the east
    # columns. The first broadcast stage sits halfway between the adaptation
    # unit and the first column's broadcast pins, which are at the middle of
    # the tile's north edge, so that it stays clear of the second gap's
    # mouth (top-a9 and top-a10 overflowed there). The second sits in the
    # gap between the third and the fourth column. A west column's decision
    # relay sits halfway between the column's east edge and the merge
    # register.
    #
    # The east arm relay is not at the middle: its own path from the west
    # grid had 405 ps to spare at SS, and the path from it to the output
    # buffer's record registers missed by 69.7 ps (top-a20), since the east
    # end puts some fourteen gates behind its 228 um of wire in the same
    # cycle. It sits just past the last column, beside the east grid's
    # counter and the output buffer that it drives, so that the long wire
    # is on the side with the slack.
    set west_gap [expr {([lindex $columns 1] + $tile_width + [lindex $columns 2]) / 2.0}]
    set east_gap [expr {([lindex $columns 2] + $tile_width + [lindex $columns 3]) / 2.0}]
    set targets [dict create \
        feed [expr {($feed_source + [lindex $columns 0]) / 2.0}] \
        feed_east $west_gap \
        broadcast [expr {($east_logic + [lindex $columns 0] + $tile_width / 2.0) / 2.0}] \
        broadcast_east $east_gap \
        events [expr {($feed_source + $east_logic) / 2.0}] \
        arm [expr {([lindex $columns 3] + $tile_width + $east_logic) / 2.0}] \
        reset [expr {($feed_source + $east_logic) / 2.0 + 8.0}]]
    for {set column 0} {$column < 2} {incr column} {
        set tile_east [expr {[lindex $columns $column] + $tile_width}]
        dict set targets decision_$column [expr {($tile_east + $east_logic) / 2.0}]
    }

    # Feed and decision stages sit just below the axis and broadcast stages
    # just above, so that blocks that overlap in x share the channel's height.
    set offsets {feed -2.5 feed_east -2.5 broadcast 2.5 broadcast_east 2.5 decision_0 -2.5 decision_1 -2.5 events 0.0 arm 0.0 reset 0.0}
    dict for {group insts} $groups {
        set x [dict get $targets $group]
        set y [expr {$axis + ([dict exists $offsets $group] ? [dict get $offsets $group] : 0.0)}]
        set height [expr {[dict exists $offsets $group] && [dict get $offsets $group] != 0.0 ? 4.0 : 8.0}]
        if {$group eq "feed"} {
            set y $axis
            set height 30.0
        }
        # The second feed stage is a tall block in the gap north of the
        # channel, beside the north tile's feed pins: in the channel
        # (top-a9) it sat on the gap's mouth with the broadcast stage, the
        # events and the reset, and the channel overflowed there alone.
        if {$group eq "feed_east"} {
            set y [expr {$axis + 21.0}]
            set height 30.0
        }
        if {![llength $insts]} {
            utl::error FLW 1120 "No relay registers found for group $group"
        }
        if {$group eq "reset"} {
            set insts [concat $insts [top_reset_drivers $insts]]
        }
        top_place_block $insts $x $y $height $status
        # A decision relay's D gate is mostly its column's OR, which
        # top_place_joins then puts back where the two tiles' buses meet;
        # the gates that also take the reset stay with the register.
        top_follow_inputs $insts $status
        top_follow_outputs $insts $status
        utl::info FLW 1121 [format "Relay group %-11s %4d registers at x %.1f um, y %.1f um" $group [llength $insts] $x $y]
    }
}

# Each column's join (the OR of its two tiles' decision and report outputs)
# sits in the gap east of the column, just south of the channel, where the
# south tile's outputs leave it and the north tile's come down across the
# channel, so that only the joined bus runs along the channel. It stays out
# of the channel's own height, which the relay blocks in the same gaps use. Left to the placer, the ORs went wherever the relay registers
# were before they were moved (top-a8: some at x 5 um, sending both tiles'
# buses 150 um west and the joined bus back east).
proc top_place_joins {{status PLACED}} {
    set block [ord::get_db_block]
    set geometry [top_geometry]
    set columns [dict get $geometry tile_columns]
    lassign [dict get $geometry tile_size] tile_width
    set axis [dict get $geometry axis]
    for {set column 0} {$column < 4} {incr column} {
        set insts {}
        foreach inst [$block getInsts] {
            if {![string match "u_join_$column/*" [$inst getName]]} continue
            if {[regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
            # only the gates whose every input comes from a tile: not the
            # relay registers' output inverters, nor the valid bits' gates
            # that also take the synchronous reset (they stay with the
            # register, or the reset would cross to the gap and back)
            set from_tiles 1
            set inputs 0
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                incr inputs
                set tile_driven 0
                foreach driver [[$iterm getNet] getITerms] {
                    if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] isBlock]} {
                        set tile_driven 1
                    }
                }
                if {!$tile_driven} {
                    set from_tiles 0
                }
            }
            if {$from_tiles && $inputs} {
                lappend insts $inst
            }
        }
        if {![llength $insts]} {
            utl::error FLW 1123 "No gates found for the join of column $column"
        }
        set tile_east [expr {[lindex $columns $column] + $tile_width}]
        if {$column < 3} {
            set x [expr {($tile_east + [lindex $columns [expr {$column + 1}]]) / 2.0}]
        } else {
            set x [expr {$tile_east + 5.0}]
        }
        set y [expr {$axis - 11.0}]
        top_place_block $insts $x $y 12.0 $status
        utl::info FLW 1124 [format "Join of column %d: %d gates at x %.1f um, y %.1f um" \
            $column [llength $insts] $x $y]
    }
}
