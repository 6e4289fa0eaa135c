# Worst add-compare-select path of each engine: slack at SS, logic depth and Vt mix
# (times in the library unit, ps)

set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(TILE_ODB)
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_SS_*.lib*]] {
    read_liberty $lib
}
source $platform/setRC.tcl

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] ? $::env(CLOCK_TREE_BUILT) : 0}]
source $::env(PWD)/constraints/mlse_tile.sdc
if {[info exists ::env(TILE_SPEF)]} {
    read_spef $::env(TILE_SPEF)
} else {
    estimate_parasitics -placement
}

puts "engine  slack_ps  depth  LVT  SLVT  RVT  startpoint -> endpoint"
foreach engine {0 1} {
    # the loop closes on the path-metric registers, so its paths end there
    set ends {}
    foreach cell [get_cells -quiet *u_acs/pm*] {
        if {[string match "g_engine?$engine?.u_engine/*" [get_full_name $cell]]} {
            lappend ends [get_pins -of_objects $cell -filter "direction == input && name == D"]
        }
    }
    if {[llength $ends] == 0} {
        error "no path-metric register found for engine $engine"
    }
    set path [lindex [find_timing_paths -path_delay max -to $ends -group_path_count 1] 0]
    set counts [dict create LVT 0 SLVT 0 RVT 0]
    set depth 0
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match *DFF* $cell] || [string match SDF* $cell]} continue
        incr depth
        switch -glob $cell {
            *_SL { dict incr counts SLVT }
            *_L { dict incr counts LVT }
            default { dict incr counts RVT }
        }
    }
    set slack [get_property $path slack]
    puts [format "%-6d  %8.1f  %5d  %3d  %4d  %3d  %s -> %s" $engine $slack $depth \
        [dict get $counts LVT] [dict get $counts SLVT] [dict get $counts RVT] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
