# Tile pins by edge
# Feed inputs sit on the west edge and decisions on the east edge, both near
# the north end. Table broadcast, clock, reset and test pins sit on the north
# edge, around the clock in the middle.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]

proc ::mlse_bus_order {names} {
    set keyed {}
    foreach name $names {
        if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
            lappend keyed [list $base $bit $name]
        } else {
            lappend keyed [list $name 0 $name]
        }
    }
    set sorted {}
    foreach entry [lsort -index 1 -integer [lsort -index 0 $keyed]] {
        lappend sorted [lindex $entry 2]
    }
    return $sorted
}

proc ::mlse_ports {block patterns} {
    set found {}
    foreach pattern $patterns {
        set group {}
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend group [$bterm getName]
            }
        }
        if {![llength $group]} {
            utl::error FLW 901 "No tile port matches $pattern"
        }
        set group [::mlse_bus_order $group]
        foreach name $group {
            if {$name ni $found} {
                lappend found $name
            }
        }
    }
    return $found
}

# Pins go on every third track so that each keeps a free track on both sides.
set spacing 3

# West and east edges on M4, from the north end down
set m4 [$tech findLayer M4]
set m4_tracks [lsort -integer [[$block findTrackGrid $m4] getGridY]]
set m4_width [ord::dbu_to_microns [$m4 getWidth]]
set first_row [expr {[$die yMax] - [ord::microns_to_dbu 1.5]}]
set m4_start [llength $m4_tracks]
foreach y $m4_tracks {
    if {$y > $first_row} {
        set m4_start [lsearch -exact $m4_tracks $y]
        break
    }
}

set west [::mlse_ports $block {feed_start* feed_load* feed_keep* feed_mark* feed_data*}]
set east [::mlse_ports $block {dec_word_valid dec_report_valid dec_report_index* dec_report_sample* {dec_word[[]*}}]

foreach {side names x} [list west $west [ord::dbu_to_microns [$die xMin]] east $east [ord::dbu_to_microns [$die xMax]]] {
    set index [expr {$m4_start - $spacing}]
    foreach name $names {
        set y [ord::dbu_to_microns [lindex $m4_tracks $index]]
        place_pin -pin_name $name -layer M4 -location [list $x $y] \
            -pin_size [list 0.240 $m4_width] -force_to_die_boundary
        incr index -$spacing
    }
}

# North edge on M5, centred on the clock
set m5 [$tech findLayer M5]
set m5_tracks [lsort -integer [[$block findTrackGrid $m5] getGridX]]
set m5_width [ord::dbu_to_microns [$m5 getWidth]]
set y [ord::dbu_to_microns [$die yMax]]

set north_west [::mlse_ports $block {scan_in* scan_en test_mode rst_n tbl_write tbl_index* tbl_entry*}]
set north_east [::mlse_ports $block {tbl_thresh* scan_out*}]
set north [concat $north_west clk $north_east]

set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_index 0
foreach x $m5_tracks {
    if {$x >= $centre} {
        set centre_index [lsearch -exact $m5_tracks $x]
        break
    }
}

# The north pins take every sixth track, since the table broadcast fans out
# across the whole middle band.
set north_spacing [expr {2 * $spacing}]
set index [expr {$centre_index - [llength $north_west] * $north_spacing}]
foreach name $north {
    set x [ord::dbu_to_microns [lindex $m5_tracks $index]]
    place_pin -pin_name $name -layer M5 -location [list $x $y] \
        -pin_size [list $m5_width 0.240] -force_to_die_boundary
    incr index $north_spacing
}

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
    utl::error FLW 902 "Tile pins left unplaced: $unplaced"
}
