# Flops of a gated clock kept by their gate
#
# The global placer places a flop by its data pins only. A flop behind one of
# the top's clock gates can then land far from the gate and from the gate's
# other flops: in release 1.2's placement (rel-1.2, 3_place.odb)
# u_adaptation/tbl_entry[4], one of the 24 flops of the adaptation unit's
# broadcast gate, stood at (361, 213) um, about 160 um west and 140 um
# north of the gate at (524, 70) and of the other 23. The tree builder then
# clones the gate for that flop
# (clone_1_u_adaptation/u_broadcast_gate/u_icg/u_cell, on a net of
# one sink that it does not build a tree for), and whatever drives such a net
# afterwards is a leaf delay or repair buffer over a long clock wire: top-sw6
# failed sign-off's clock check on a repair buffer there that drove three
# tbl_entry flops placed 92 um from the rest of that tree.
#
# After global placement, each flop on the output net of a clock gate (ICG*)
# that stands more than TOP_GATED_SINK_UM from the gate is moved beside the
# gate; detailed placement legalizes it, and the data wires that get longer
# are repaired like any other. Nothing is moved for a gate whose flops are all
# within reach.

proc top_keep_gated_sinks {reach_um} {
    set block [ord::get_db_block]
    set reach [ord::microns_to_dbu $reach_um]
    set moved 0
    set gates 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set gclk [$inst findITerm GCLK]
        if {$gclk eq "NULL" || [$gclk getNet] eq "NULL"} continue
        incr gates
        set box [$inst getBBox]
        set gx [expr {([$box xMin] + [$box xMax]) / 2}]
        set gy [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach iterm [[$gclk getNet] getITerms] {
            set sink [$iterm getInst]
            if {![regexp {^(DFF|SDF)} [[$sink getMaster] getName]]} continue
            set sbox [$sink getBBox]
            set sx [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
            set sy [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
            set distance [expr {abs($sx - $gx) + abs($sy - $gy)}]
            if {$distance <= $reach} continue
            set x [expr {$gx - [[$sink getMaster] getWidth] / 2}]
            set y [expr {$gy - [[$sink getMaster] getHeight] / 2}]
            $sink setLocation $x $y
            $sink setPlacementStatus PLACED
            incr moved
            utl::info FLW 1140 [format "Gated flop %s moved %.1f um to its gate %s" [$sink getName] \
                [ord::dbu_to_microns $distance] [$inst getName]]
        }
    }
    utl::info FLW 1141 "Flops moved beside their clock gates: $moved (gates: $gates, reach $reach_um um)"
    return $moved
}
