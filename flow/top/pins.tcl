# Top pins by edge
# Samples enter on the west edge and decisions leave on the east edge, both at
# mid-height. Ring pins sit on the north edge over the north-east corner.
# Clock, resets, test controls and scan pins sit on the south edge, each
# tile's scan pins in the channel west of its column.

source [file join [file dirname [info script]] geometry.tcl]
set geometry [top_geometry]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]

# Ports matching the patterns, buses in bit order
proc top_ports {block patterns} {
    set found {}
    foreach pattern $patterns {
        set keyed {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {![string match $pattern $name] || $name in $found} continue
            if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
                lappend keyed [list $base $bit $name]
            } else {
                lappend keyed [list $name 0 $name]
            }
        }
        if {![llength $keyed]} {
            utl::error FLW 940 "No top port matches $pattern"
        }
        foreach entry [lsort -index 1 -integer [lsort -index 0 $keyed]] {
            lappend found [lindex $entry 2]
        }
    }
    return $found
}

# Places pins on one edge, every spacing-th track, centred on centre (um)
proc top_place_edge {block tech names edge centre spacing} {
    set die [$block getDieArea]
    if {$edge in {west east}} {
        set layer [$tech findLayer M4]
        set tracks [lsort -integer [[$block findTrackGrid $layer] getGridY]]
    } else {
        set layer [$tech findLayer M5]
        set tracks [lsort -integer [[$block findTrackGrid $layer] getGridX]]
    }
    set width [ord::dbu_to_microns [$layer getWidth]]

    set target [ord::microns_to_dbu $centre]
    set middle 0
    foreach track $tracks {
        if {$track >= $target} break
        incr middle
    }
    set index [expr {$middle - ([llength $names] * $spacing) / 2}]

    foreach name $names {
        set along [ord::dbu_to_microns [lindex $tracks $index]]
        switch $edge {
            west { set location [list [ord::dbu_to_microns [$die xMin]] $along] }
            east { set location [list [ord::dbu_to_microns [$die xMax]] $along] }
            south { set location [list $along [ord::dbu_to_microns [$die yMin]]] }
            north { set location [list $along [ord::dbu_to_microns [$die yMax]]] }
        }
        set size [expr {$edge in {west east} ? [list 0.240 $width] : [list $width 0.240]}]
        place_pin -pin_name $name -layer [$layer getName] -location $location \
            -pin_size $size -force_to_die_boundary
        incr index $spacing
    }
}

set axis [dict get $geometry axis]
set columns [dict get $geometry tile_columns]
lassign [dict get $geometry tile_size] tile_width tile_height
lassign [dict get $geometry input_columns] - input_east_x
lassign [dict get $geometry input_size] input_width
set tiles_east [dict get $geometry tiles_east]
lassign [dict get $geometry core] - - core_east

# West and east edges, between the SRAMs
top_place_edge $block $tech [top_ports $block {sample_sop sample_valid sample_data*}] west $axis 2
top_place_edge $block $tech [top_ports $block {decision_sop decision_valid decision_data*}] east $axis 4

# North edge, over the east end
set ring [top_ports $block {ring_clk ring_rst_n ring_in_valid ring_in_data* ring_out_valid ring_out_data*}]
top_place_edge $block $tech $ring north [expr {($tiles_east + $core_east) / 2}] 4

# South edge: channel j, west of tile column j, takes the scan pins of the
# bottom tile j and the top tile j + 4. The clock group shares the middle
# channel. Chain 19 (ring flops) leaves from the east end.
set channel_west [expr {$input_east_x + $input_width}]
for {set column 0} {$column < 4} {incr column} {
    set west_edge [expr {$column == 0 ? $channel_west : [lindex $columns [expr {$column - 1}]] + $tile_width}]
    set centre [expr {($west_edge + [lindex $columns $column]) / 2}]
    set names {}
    foreach tile [list $column [expr {$column + 4}]] {
        foreach bit [list [expr {2 * $tile}] [expr {2 * $tile + 1}]] {
            lappend names "scan_in\[$bit\]" "scan_out\[$bit\]"
        }
    }
    if {$column == 2} {
        lappend names {scan_in[16]} {scan_in[17]} {scan_in[18]} rst_n scan_en clk \
            test_mode {scan_out[16]} {scan_out[17]} {scan_out[18]}
    }
    top_place_edge $block $tech $names south $centre 4
}
top_place_edge $block $tech {scan_in[19] scan_out[19]} south [expr {($tiles_east + $core_east) / 2}] 4

# Every signal port must have a pin by now.
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set placed 0
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ne "NONE"} {
            set placed 1
        }
    }
    if {!$placed} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    utl::error FLW 941 "Top pins left unplaced: $unplaced"
}
