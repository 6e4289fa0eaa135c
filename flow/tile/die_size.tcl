# Die and core from the synthesized cell area

set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# A square core at the target utilization, rounded up to 1.08 um (4 rows of
# 0.27 um and 20 sites of 0.054 um), so both edges sit on the row and site grid.
set utilization [expr {$::env(MLSE_UTILIZATION) / 100.0}]
set grid 1.08
set core_side [expr {ceil(sqrt($cell_area / $utilization) / $grid) * $grid}]

# The margin leaves room for the edge pins outside the rows.
set margin 1.08
set die_side [expr {$core_side + 2 * $margin}]
set ::env(DIE_AREA) [list 0 0 $die_side $die_side]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_side}] [expr {$margin + $core_side}]]

utl::info FLW 900 [format "Synthesized cell area %.1f um2, core %.2f um square (%.1f%%), die %.2f um" \
    $cell_area $core_side [expr {100.0 * $cell_area / ($core_side * $core_side)}] $die_side]
