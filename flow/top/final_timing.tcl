# Routed top timing for one mode and one corner, from the flow's extraction
# Usage: FINAL_ODB=... FINAL_SPEF=... TILE_VIEWS=... SIGNOFF_MODE=func|shift
#        TIMING_CORNER=slow|fast openroad -exit -no_init final_timing.tcl

set corner $::env(TIMING_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7

read_db $::env(FINAL_ODB)
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_${process}_*.lib*]] {
    read_liberty $lib
}
foreach name {fakeram_256x64 fakeram7_256x32 fakeram7_64x28} {
    read_liberty $platform/lib/NLDM/$name.lib
}
read_liberty $::env(TILE_VIEWS)/mlse_tile_$corner.lib

set mode $::env(SIGNOFF_MODE)
set ::clock_tree_built 1
source $::env(PWD)/constraints/mlse_top.sdc
read_spef $::env(FINAL_SPEF)

puts "mode $mode, corner $corner, extracted parasitics, propagated clocks"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1

# Failing endpoints by unit of the start and the end
foreach kind {max min} {
    set units {}
    foreach path [find_timing_paths -path_delay $kind -group_path_count 20000 -endpoint_path_count 1 -slack_max 0] {
        set ends {}
        foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] {
            set name [get_full_name $pin]
            if {![regexp {^(u_[^/]+)/} $name -> unit]} {
                regsub {\[.*} $name {} unit
            }
            lappend ends $unit
        }
        dict incr units [join $ends " -> "]
    }
    puts "Failing $kind endpoints, start -> end:"
    dict for {pair count} $units {
        puts [format "  %6d  %s" $count $pair]
    }
}
report_checks -path_delay max -group_path_count 2 -fields {fanout slew cap} -digits 1
report_checks -path_delay min -group_path_count 2 -fields {fanout slew cap} -digits 1
