# Names of cells and nets that repair and the tree builder copy
#
# The design keeps its hierarchy, so a name such as u_adaptation/f1_index[0]
# is found by its path through the module instances. A cell that the tool
# copies (clone_1_u_adaptation/u_broadcast_gate/u_icg/u_cell, with its net
# clonenet_1_u_adaptation/broadcast_clk) is created in the top module under
# a name whose first part is no module instance, and the parasitics written
# from the layout carry that name with its slashes unescaped, so that no
# reader of those parasitics finds it (top-s4: 28 lines, in the flat timing
# and the hand-off). Such names get underscores in place of their unescaped
# slashes. Nets are renamed only where the first part of the name is no
# module instance, as for cells.

# Unescaped slashes only: a name that the tree builder escaped (clkbuf_0_u_output_buffer\/gear_clk) is read back as written.
proc top_underscore_slashes {name} {
    regsub -all {(^|[^\\])/} $name {\1_} name
    regsub -all {(^|[^\\])/} $name {\1_} name
    return $name
}

proc top_flatten_copied_names {} {
    set block [ord::get_db_block]
    set top [$block getTopModule]
    set children {}
    foreach modinst [$top getChildren] {
        dict set children [$modinst getName] 1
    }
    set renamed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getModule] ne $top || ![regexp {^((?:[^/\\]|\\.)*)/} $name -> head]} continue
        if {[dict exists $children $head]} continue
        set new [top_underscore_slashes $name]
        if {[$block findInst $new] ne "NULL"} {
            utl::error FLW 1150 "cannot rename $name: $new exists"
        }
        $inst rename $new
        utl::info FLW 1151 "renamed cell $name to $new"
        incr renamed
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {![regexp {^((?:[^/\\]|\\.)*)/} $name -> head]} continue
        if {[dict exists $children $head]} continue
        set new [top_underscore_slashes $name]
        if {[$block findNet $new] ne "NULL"} {
            utl::error FLW 1152 "cannot rename net $name: $new exists"
        }
        $net rename $new
        utl::info FLW 1153 "renamed net $name to $new"
        incr renamed
    }
    utl::info FLW 1154 "$renamed copied names without a module path renamed"
}
