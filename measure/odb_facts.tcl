# Cell counts by master, outline and macro boxes of one database, as JSON
# Usage: FACTS_ODB=... FACTS_OUT=... openroad -exit -no_init odb_facts.tcl

proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_box {box} {
    return "\[[$box xMin], [$box yMin], [$box xMax], [$box yMax]\]"
}

read_db $::env(FACTS_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set out [open $::env(FACTS_OUT).tmp w]

puts $out "\{\"design\": [json_string [$block getName]],"
puts $out "\"dbu\": [$tech getDbUnitsPerMicron],"
puts $out "\"die\": [json_box [$block getDieArea]],"
puts $out "\"core\": [json_box [$block getCoreArea]],"

# Instances by master
set counts {}
set unplaced 0
set blocks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict incr counts [$master getName]
    if {![$inst isPlaced]} {
        incr unplaced
    }
    if {[$master isBlock]} {
        lappend blocks "\{\"name\": [json_string [$inst getName]], \"master\": [json_string [$master getName]],\
            \"orient\": [json_string [$inst getOrient]], \"box\": [json_box [$inst getBBox]]\}"
    }
}
set entries {}
dict for {name count} $counts {
    set master [[ord::get_db] findMaster $name]
    lappend entries "[json_string $name]: \{\"count\": $count, \"type\": [json_string [$master getType]],\
        \"block\": [expr {[$master isBlock] ? "true" : "false"}],\
        \"width\": [$master getWidth], \"height\": [$master getHeight]\}"
}
puts $out "\"masters\": \{\n[join $entries ",\n"]\n\},"
puts $out "\"unplaced\": $unplaced,"
puts $out "\"blocks\": \[\n[join $blocks ",\n"]\n\],"

# Rows, for the area that cells can stand on
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}
puts $out "\"row_area\": $row_area,"

# Signal wire segments and vias on M1 to M6 that lie over a macro of the given master
set level_limit 6
set covered {}
set depths {}
if {[info exists ::env(FACTS_OVER)]} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::env(FACTS_OVER)} continue

        # The top's wires reach into the box as far as the pins do, so the box is shrunk by that depth
        set box [$inst getBBox]
        set depth 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set pin [$iterm getBBox]
            set reach [expr {min([$pin xMax] - [$box xMin], [$box xMax] - [$pin xMin],
                                 [$pin yMax] - [$box yMin], [$box yMax] - [$pin yMin])}]
            set depth [expr {max($depth, $reach)}]
        }
        lappend covered [$inst getName] [list [expr {[$box xMin] + $depth}] [expr {[$box yMin] + $depth}] \
            [expr {[$box xMax] - $depth}] [expr {[$box yMax] - $depth}]]
        lappend depths "\[[json_string [$inst getName]], $depth\]"
    }
}
set wired 0
set over {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr wired
    if {![llength $covered]} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer NULL
    set last {}
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        set shape {}
        set check $layer
        if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set layer [$decoder getLayer]
            set check $layer
            set last {}
        } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
            set point [$decoder getPoint]
            if {[llength $last]} {
                set shape [list [lindex $last 0] [lindex $last 1] [lindex $point 0] [lindex $point 1]]
            }
            set last $point
        } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
            # A via joins the layer below to the one above, and the path goes on above
            if {[llength $last]} {
                set shape [list {*}$last {*}$last]
            }
            set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
            set check [$via getBottomLayer]
            set layer [$via getTopLayer]
        }
        if {![llength $shape] || $check eq "NULL" || [$check getRoutingLevel] == 0
            || [$check getRoutingLevel] > $level_limit} continue
        lassign $shape x1 y1 x2 y2
        set xl [expr {min($x1, $x2)}]
        set xh [expr {max($x1, $x2)}]
        set yl [expr {min($y1, $y2)}]
        set yh [expr {max($y1, $y2)}]
        foreach {name box} $covered {
            lassign $box bx1 by1 bx2 by2
            if {$xh > $bx1 && $xl < $bx2 && $yh > $by1 && $yl < $by2} {
                lappend over "\[[json_string $name], [json_string [$net getName]], [json_string [$check getName]],\
                    $xl, $yl, $xh, $yh\]"
            }
        }
    }
}
puts $out "\"wired_nets\": $wired,"
puts $out "\"over\": \[\n[join [lrange $over 0 199] ",\n"]\n\],"
puts $out "\"over_count\": [llength $over],"
puts $out "\"pin_depth\": \[[join $depths {, }]\]"
puts $out "\}"
close $out
file rename -force $::env(FACTS_OUT).tmp $::env(FACTS_OUT)
