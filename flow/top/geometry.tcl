# Top floorplan geometry, derived from the tile's and the SRAMs' sizes
#
# Every hook that needs a position sources this file and calls top_geometry,
# so the outline, the macros, the pins and the floorplan facts agree.

# Rounds a length in um to a multiple of pitch (down, up or nearest).
proc top_snap {value pitch {direction nearest}} {
    set units [expr {$value / $pitch}]
    switch $direction {
        down { set units [expr {floor($units + 1e-6)}] }
        up { set units [expr {ceil($units - 1e-6)}] }
        default { set units [expr {round($units)}] }
    }
    return [expr {round($units * $pitch * 1000) / 1000.0}]
}

# The highest position at or below limit on the row grid (0.27 um) at which
# the tile's M4 pins fall on the top's M4 tracks. A tile in MX has its pins
# mirrored, so the condition depends on its height.
proc top_tile_row {limit height orientation} {
    set position [top_snap $limit 0.27 down]
    while {$position > 0} {
        set offset [expr {$orientation eq "MX" ? round(($position + $height) * 1000) - 24 : round($position * 1000)}]
        if {$offset % 48 == 0} {
            return $position
        }
        set position [expr {round(($position - 0.27) * 1000) / 1000.0}]
    }
    utl::error FLW 930 "No row for a tile below $limit um"
}

proc top_master_size {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        utl::error FLW 931 "No master $name in the database"
    }
    return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

proc top_geometry {} {
    lassign [top_master_size mlse_tile] tile_width tile_height
    lassign [top_master_size fakeram_256x64] input_width input_height
    lassign [top_master_size fakeram7_256x32] output_width output_height
    lassign [top_master_size fakeram7_64x28] table_width table_height

    # Margins and widths in um
    set core_margin 1.08
    set channel_limit 10.0
    set rows_below 7.56
    set logic_west 16.2
    # The east logic got 20 um until top-a11, where global route could only
    # clear its overflow by sending local nets round the fourth column
    set logic_east 34.0
    set tile_gap 6.0
    set sample_gap 16.0
    set decision_gap 12.0
    set table_gap 6.0

    # Tile rows: the bottom row in R0, the top row in MX, so that both north
    # edges face the middle channel
    set row_bottom [top_tile_row [expr {$core_margin + $rows_below}] $tile_height R0]
    set row_top [top_tile_row [expr {$row_bottom + $tile_height + $channel_limit}] $tile_height MX]
    set die_height [top_snap [expr {$row_top + $tile_height + $row_bottom}] 1.08 up]
    set axis [expr {($row_bottom + $tile_height + $row_top) / 2.0}]

    # West end: two columns of input SRAMs facing a logic column, one above
    # and one below the axis, with the samples entering between them
    set input_west_x $core_margin
    set input_east_x [top_snap [expr {$input_west_x + $input_width + $logic_west}] 0.054 up]
    set input_south_y [top_snap [expr {$axis - $sample_gap / 2 - $input_height}] 0.048 down]
    set input_north_y [top_snap [expr {$axis + $sample_gap / 2}] 0.048 up]

    # Tile columns on 0.432 um, which is on both the site and the M5 track grid
    set column_pitch [top_snap [expr {$tile_width + $channel_limit}] 0.432 down]
    set column_first [top_snap [expr {$input_east_x + $input_width + $tile_gap}] 0.432 up]
    set columns {}
    for {set column 0} {$column < 4} {incr column} {
        lappend columns [expr {round(($column_first + $column * $column_pitch) * 1000) / 1000.0}]
    }
    set tiles_east [expr {[lindex $columns end] + $tile_width}]

    # East end: output SRAMs flush with the core's east edge, facing west onto
    # the output and adaptation logic, the table below them
    set die_width [top_snap [expr {$tiles_east + $tile_gap + $logic_east + $output_width + $core_margin}] 1.08 up]
    set core_east [expr {$die_width - $core_margin}]
    set output_x [top_snap [expr {$core_east - $output_width}] 0.054 down]
    set output_south_y [top_snap [expr {$axis - $decision_gap / 2 - $output_height}] 0.048 down]
    set output_north_y [top_snap [expr {$axis + $decision_gap / 2}] 0.048 up]
    set table_x [top_snap [expr {$core_east - $table_width}] 0.054 down]
    set table_y [top_snap [expr {$output_south_y - $table_gap - $table_height}] 0.048 down]

    return [dict create \
        die [list 0 0 $die_width $die_height] \
        core [list $core_margin $core_margin $core_east [expr {$die_height - $core_margin}]] \
        axis $axis \
        tile_size [list $tile_width $tile_height] \
        tile_columns $columns \
        tile_rows [list $row_bottom $row_top] \
        tiles_east $tiles_east \
        input_columns [list $input_west_x $input_east_x] \
        input_rows [list $input_south_y $input_north_y] \
        input_size [list $input_width $input_height] \
        output_position [list $output_x $output_south_y $output_north_y] \
        output_size [list $output_width $output_height] \
        table_position [list $table_x $table_y] \
        table_size [list $table_width $table_height]]
}
