# Bad copies of a database for the self-tests: MEASURE_EDIT picks the fault

read_db $::env(MEASURE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set edit $::env(MEASURE_EDIT)

if {$edit eq "slvt"} {
    # LVT cells go to their SLVT twins until 30% of the cells are SLVT
    set cells {}
    set slvt 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[regexp {^(DECAP|FILLER|TAPCELL)} $name] || [[$inst getMaster] isBlock]} continue
        lappend cells $inst
        if {[string match *_SL $name]} {
            incr slvt
        }
    }
    set target [expr {int(0.30 * [llength $cells])}]
    foreach inst $cells {
        if {$slvt >= $target} break
        set name [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_L $name]} continue
        set twin [$db findMaster [string range $name 0 end-1]SL]
        if {$twin eq "NULL"} continue
        $inst swapMaster $twin
        incr slvt
    }
    puts "measure: $slvt of [llength $cells] cells are SLVT"
} elseif {$edit eq "wide_channel"} {
    # The top row moves up 2.28 um, which widens the row channel past 10 um
    foreach number {4 5 6 7} {
        set inst [$block findInst u_tile_$number]
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation $x [expr {$y + 2280}]
        $inst setPlacementStatus FIRM
    }
} elseif {$edit eq "wire_over_tile"} {
    # A horizontal M4 wire across the middle of u_tile_1 on a spare net
    set box [[$block findInst u_tile_1] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / 48 * 48}]
    set net [odb::dbNet_create $block measure_selftest_net]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath [[$db getTech] findLayer M4] ROUTED
    $encoder addPoint [expr {[$box xMin] - 2000}] $y
    $encoder addPoint [expr {[$box xMax] + 2000}] $y
    $encoder end
} else {
    error "unknown MEASURE_EDIT $edit"
}

write_db $::env(MEASURE_OUT)
