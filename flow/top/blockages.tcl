# Routing blockages over the tiles
# The tiles route up to M6 and the top routes signals up to M7, so only M7
# (vertical) may cross a tile. The tile's abstract obstructs M1 to M6 from its
# lowest shape upwards and leaves a strip of about 1 um open along its south
# edge, where a horizontal top wire could pass. Each part of a tile's outline
# that its abstract leaves open on M1 to M6 gets a routing blockage here.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Parts of rectangle a (x0 y0 x1 y1) outside rectangle b
proc top_subtract {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    if {$bx0 >= $ax1 || $bx1 <= $ax0 || $by0 >= $ay1 || $by1 <= $ay0} {
        return [list $a]
    }
    set parts {}
    if {$by0 > $ay0} { lappend parts [list $ax0 $ay0 $ax1 $by0] }
    if {$by1 < $ay1} { lappend parts [list $ax0 $by1 $ax1 $ay1] }
    set y0 [expr {max($ay0, $by0)}]
    set y1 [expr {min($ay1, $by1)}]
    if {$bx0 > $ax0} { lappend parts [list $ax0 $y0 $bx0 $y1] }
    if {$bx1 < $ax1} { lappend parts [list $bx1 $y0 $ax1 $y1] }
    return $parts
}

set tile_master [[ord::get_db] findMaster mlse_tile]
set width [$tile_master getWidth]
set height [$tile_master getHeight]

# Open parts of the tile outline by layer, in the tile's own coordinates
set open {}
foreach layer_name {M1 M2 M3 M4 M5 M6} {
    set layer [$tech findLayer $layer_name]
    set parts [list [list 0 0 $width $height]]
    foreach box [$tile_master getObstructions] {
        if {[$box getTechLayer] ne $layer} continue
        set cut [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set remaining {}
        foreach part $parts {
            lappend remaining {*}[top_subtract $part $cut]
        }
        set parts $remaining
    }
    dict set open $layer_name $parts
}

set count 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tile_master} continue
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    set mirrored [expr {[$inst getOrient] eq "MX"}]
    if {[$inst getOrient] ni {R0 MX}} {
        utl::error FLW 960 "Tile [$inst getName] in [$inst getOrient]: only R0 and MX are handled"
    }
    dict for {layer_name parts} $open {
        foreach part $parts {
            lassign $part x0 y0 x1 y1
            if {$mirrored} {
                lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
            }
            odb::dbObstruction_create $block [$tech findLayer $layer_name] \
                [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
            incr count
        }
    }
}
utl::info FLW 961 "Routing blockages over the tiles: $count"

# Last track west of each tile
# The tile columns are on the 0.432 um grid, so every west edge lies 27 nm
# past an M3 track and 84 nm past an M5 track. A wire on either track clears
# the abstract, but the lower enclosure of a via on it does not: 13 nm on M2
# where 18 nm is needed, and 61 nm on M4 where a wide shape needs 72 nm. In a
# crowded halo the detailed router leaves such a via as a spacing violation
# (top-a18: relay_east_data[81] at u_tile_6), so both tracks are blocked for
# a wire's width along the tile and 0.1 um past its corners. The east edges
# have no such track. TOP_WEST_TRACK_BLOCKAGE = 0 leaves them open.
set extension [ord::microns_to_dbu 0.1]
set strips 0
foreach inst [$block getInsts] {
    if {!$::env(TOP_WEST_TRACK_BLOCKAGE)} break
    if {[$inst getMaster] ne $tile_master} continue
    set box [$inst getBBox]
    set edge [$box xMin]
    foreach layer_name {M3 M5} {
        set layer [$tech findLayer $layer_name]
        set half [expr {[$layer getWidth] / 2}]
        set clearance [$layer getSpacing [expr {min([$box getDX], [$box getDY])}] 0]
        lassign [[$block findTrackGrid $layer] getGridPatternX 0] origin - step
        set track [expr {$origin + ($edge - $clearance - $half - $origin) / $step * $step}]
        odb::dbObstruction_create $block $layer [expr {$track - $half}] \
            [expr {[$box yMin] - $extension}] [expr {$track + $half}] \
            [expr {[$box yMax] + $extension}]
        incr strips
    }
}
utl::info FLW 963 "Blockages on the last track west of the tiles: $strips"

# Placement blockages in the channels between the tiles
# Every tile has its pins near its north edge, so the feed bus, the table
# broadcast and the tiles' outputs all meet in the middle channel and the
# mouths of the channels between columns. Left free, the placer fills them with
# the feed register and the merge logic, which belong beside the SRAMs at the
# two ends. The blockages are soft, so that the repeaters of those buses can
# still be legalized there.
source [file join [file dirname [info script]] geometry.tcl]
set geometry [top_geometry]
set columns [dict get $geometry tile_columns]
lassign [dict get $geometry tile_rows] row_bottom row_top
lassign [dict get $geometry tile_size] tile_width tile_height

set channels [list [list [lindex $columns 0] [expr {$row_bottom + $tile_height}] \
    [expr {[lindex $columns end] + $tile_width}] $row_top]]
for {set column 1} {$column < [llength $columns]} {incr column} {
    lappend channels [list [expr {[lindex $columns [expr {$column - 1}]] + $tile_width}] $row_bottom \
        [lindex $columns $column] [expr {$row_top + $tile_height}]]
}
foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    set blockage [odb::dbBlockage_create $block [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
        [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]]
    $blockage setSoft
}
utl::info FLW 962 "Soft placement blockages in [llength $channels] channels"
