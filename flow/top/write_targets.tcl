# Writes the top's floorplan facts for the floorplan check as JSON
# Usage: TARGETS_ODB=... TARGETS_JSON=... openroad -exit -no_init write_targets.tcl

read_db $::env(TARGETS_ODB)
set block [ord::get_db_block]

proc um {dbu} {
    return [format %.3f [ord::dbu_to_microns $dbu]]
}

proc um_box {box} {
    return "\[[um [$box xMin]], [um [$box yMin]], [um [$box xMax]], [um [$box yMax]]\]"
}

# The edge of outer that box lies nearest to
proc nearest_side {box outer} {
    set distances [list \
        west [expr {[$box xMin] - [$outer xMin]}] \
        east [expr {[$outer xMax] - [$box xMax]}] \
        south [expr {[$box yMin] - [$outer yMin]}] \
        north [expr {[$outer yMax] - [$box yMax]}]]
    set best ""
    foreach {side distance} $distances {
        if {$best eq "" || $distance < $nearest} {
            set best $side
            set nearest $distance
        }
    }
    return $best
}

set die [$block getDieArea]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]

# Tiles and SRAMs
set tiles {}
set srams {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    set row [expr {([$box yMin] + [$box yMax]) / 2 < $middle ? "south" : "north"}]
    set name [string map {\\ ""} [$inst getName]]
    set entry "\"name\": \"$name\", \"master\": \"[$master getName]\", \"orient\": \"[$inst getOrient]\",\
        \"box_um\": [um_box $box], \"half\": \"$row\""
    if {[$master getName] eq "mlse_tile"} {
        lappend tiles "    \{$entry\}"
        continue
    }

    # The edge that carries the SRAM's signal pins
    set xs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
    }
    set mean [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set pins_face [expr {$mean > ([$box xMin] + [$box xMax]) / 2 ? "east" : "west"}]
    lappend srams "    \{$entry, \"pins_face\": \"$pins_face\"\}"
}

# Channels between neighbouring tiles
set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "mlse_tile"} {
        lappend boxes [$inst getBBox]
    }
}
set widest 0
foreach a $boxes {
    foreach b $boxes {
        if {$a eq $b} continue
        set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
        set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
        if {$overlap_y > 0 && [$b xMin] >= [$a xMax]} {
            set gap [expr {[$b xMin] - [$a xMax]}]
        } elseif {$overlap_x > 0 && [$b yMin] >= [$a yMax]} {
            set gap [expr {[$b yMin] - [$a yMax]}]
        } else {
            continue
        }
        set nearest_gap($a) [expr {[info exists nearest_gap($a)] ? min($nearest_gap($a), $gap) : $gap}]
    }
}
foreach {inst gap} [array get nearest_gap] {
    set widest [expr {max($widest, $gap)}]
}

# Port sides, by port name without its bit
set groups {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set base [regsub {\[\d+\]$} [$bterm getName] {}]
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set side [nearest_side $pin $die]
    set along [expr {$side in {west east} ? ([$pin yMin] + [$pin yMax]) / 2 : ([$pin xMin] + [$pin xMax]) / 2}]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {[dict exists $groups $base]} {
        lassign [dict get $groups $base] old_side low high old_layer count
        if {$old_side ne $side} {
            utl::error FLW 1130 "Port $base lies on both the $old_side and the $side edge"
        }
        dict set groups $base [list $side [expr {min($low, $along)}] [expr {max($high, $along)}] $layer [incr count]]
    } else {
        dict set groups $base [list $side $along $along $layer 1]
    }
}
set ports {}
foreach base [lsort [dict keys $groups]] {
    lassign [dict get $groups $base] side low high layer count
    lappend ports "    \{\"port\": \"$base\", \"bits\": $count, \"side\": \"$side\", \"layer\": \"$layer\",\
        \"span_um\": \[[um $low], [um $high]\]\}"
}

set out [open $::env(TARGETS_JSON) w]
puts $out "\{"
puts $out "  \"generator\": \"flow/top/write_targets.tcl from the placed database (make -f flow/top.mk top-targets)\","
puts $out "  \"design\": \"mlse_top\","
puts $out "  \"tolerance_um\": 0.001,"
puts $out "  \"die_um\": [um_box $die],"
puts $out "  \"core_um\": [um_box $core],"
puts $out "  \"tile_channel_max_um\": 10.0,"
puts $out "  \"tile_channel_widest_um\": [um $widest],"
puts $out "  \"max_routing_layer\": \"M7\","
puts $out "  \"supply_layers_above_signals\": \[\"M8\", \"M9\"\],"
puts $out "  \"over_tiles_only_layer\": \"M7\","
puts $out "  \"tiles\": \[\n[join $tiles ",\n"]\n  \],"
puts $out "  \"srams\": \[\n[join $srams ",\n"]\n  \],"
puts $out "  \"ports\": \[\n[join $ports ",\n"]\n  \]"
puts $out "\}"
close $out
utl::info FLW 1131 "Wrote $::env(TARGETS_JSON): [llength $tiles] tiles, [llength $srams] SRAMs, [llength $ports] port groups"
