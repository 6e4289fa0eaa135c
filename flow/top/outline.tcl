# Die and core from the tile size

source [file join [file dirname [info script]] geometry.tcl]
set geometry [top_geometry]

set ::env(DIE_AREA) [dict get $geometry die]
set ::env(CORE_AREA) [dict get $geometry core]

lassign [dict get $geometry die] - - die_width die_height
utl::info FLW 932 [format "Die %.2f x %.2f um (%.2f:1) for tiles of %.2f x %.2f um" \
    $die_width $die_height [expr {$die_width / $die_height}] {*}[dict get $geometry tile_size]]
