# Tile and SRAM placement

source [file join [file dirname [info script]] geometry.tcl]
set geometry [top_geometry]
set block [ord::get_db_block]

# Instances of a master, sorted by name
proc top_instances {block master_name count} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    if {[llength $found] != $count} {
        utl::error FLW 950 "Expected $count instances of $master_name, found [llength $found]"
    }
    set sorted {}
    foreach entry [lsort -dictionary -index 0 $found] {
        lappend sorted [lindex $entry 1]
    }
    return $sorted
}

# The bit after a name in the instance path, such as 1 for g_bank[1]
proc top_index {inst key} {
    if {![regexp "${key}\\\\?\\\[(\\d+)\\\\?\\\]" [$inst getName] -> index]} {
        utl::error FLW 951 "No $key index in [$inst getName]"
    }
    return $index
}

# Location is the lower-left corner of the placed outline, in um.
proc top_fix {inst x y orientation} {
    $inst setOrient $orientation
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus FIRM
    utl::info FLW 952 [format "%-50s %-16s %9.3f %9.3f %s" [$inst getName] \
        [[$inst getMaster] getName] $x $y $orientation]
}

# Tiles: u_tile_N in column N mod 4, bottom row R0, top row MX
set columns [dict get $geometry tile_columns]
set rows [dict get $geometry tile_rows]
foreach inst [top_instances $block mlse_tile 8] {
    if {![regexp {(\d+)$} [$inst getName] -> number]} {
        utl::error FLW 953 "No tile number in [$inst getName]"
    }
    set row [expr {$number / 4}]
    top_fix $inst [lindex $columns [expr {$number % 4}]] [lindex $rows $row] [lindex {R0 MX} $row]
}

# Input SRAMs: bank 0 below the axis, bank 1 above; half 0 in the west
# column (MY, pins east), half 1 in the east column (R0, pins west)
set input_columns [dict get $geometry input_columns]
set input_rows [dict get $geometry input_rows]
foreach inst [top_instances $block fakeram_256x64 4] {
    set bank [top_index $inst g_bank]
    set half [top_index $inst g_half]
    top_fix $inst [lindex $input_columns $half] [lindex $input_rows $bank] [lindex {MY R0} $half]
}

# Output SRAMs: bank 0 below the axis, bank 1 above, pins west
lassign [dict get $geometry output_position] output_x output_south_y output_north_y
foreach inst [top_instances $block fakeram7_256x32 2] {
    set bank [top_index $inst g_bank]
    top_fix $inst $output_x [lindex [list $output_south_y $output_north_y] $bank] R0
}

# Adaptation table below the output SRAMs, pins west
lassign [dict get $geometry table_position] table_x table_y
top_fix [top_instances $block fakeram7_64x28 1] $table_x $table_y R0
