# Die and core from the synthesized cell area

set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# A core at the target utilization with the aspect ratio MLSE_ASPECT (width
# over height), both edges rounded up to 1.08 um (4 rows of 0.27 um and 20
# sites of 0.054 um), so that they sit on the row and site grid. The tile is
# wider than tall so that two rows of four tiles, with their channels and the
# buffer columns at both ends, give the top its outline of about 2.5:1.
set utilization [expr {$::env(MLSE_UTILIZATION) / 100.0}]
set aspect [expr {[info exists ::env(MLSE_ASPECT)] ? $::env(MLSE_ASPECT) : 1.0}]
set grid 1.08
set core_area [expr {$cell_area / $utilization}]
set core_height [expr {ceil(sqrt($core_area / $aspect) / $grid) * $grid}]
set core_width [expr {ceil($core_area / $core_height / $grid) * $grid}]

# The margin leaves room for the edge pins outside the rows.
set margin 1.08
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

utl::info FLW 900 [format "Synthesized cell area %.1f um2, core %.2f x %.2f um (%.1f%%), die %.2f x %.2f um (%.0f um2)" \
    $cell_area $core_width $core_height [expr {100.0 * $cell_area / ($core_width * $core_height)}] \
    $die_width $die_height [expr {$die_width * $die_height}]]
