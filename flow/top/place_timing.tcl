# Placed top timing at the slow corner, with the tile's slow view and the SRAMs' only view

set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(PLACE_ODB)
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_SS_*.lib*]] {
    read_liberty $lib
}
foreach name {fakeram_256x64 fakeram7_256x32 fakeram7_64x28} {
    read_liberty $platform/lib/NLDM/$name.lib
}
read_liberty $::env(TILE_VIEWS)/mlse_tile_slow.lib
source $platform/setRC.tcl

set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
source $::env(PWD)/constraints/mlse_top.sdc
estimate_parasitics -placement

puts "mode $mode, corner SS 0.63 V 100 C, placement parasitics, ideal clocks"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack \
    -fields {fanout slew cap} -digits 1

# Failing endpoints by unit
set units {}
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_full_name [get_property $path endpoint]]
    if {[regexp {^([^/]+)/} $pin -> unit]} {
        dict incr units $unit
    } else {
        dict incr units "(port)"
    }
}
puts "Failing setup endpoints by unit:"
dict for {unit count} $units {
    puts [format "  %6d  %s" $count $unit]
}

# Worst hold path, for reference: hold is repaired only after the clock tree
report_checks -path_delay min -group_path_count 1 -fields {fanout slew cap} -digits 1
