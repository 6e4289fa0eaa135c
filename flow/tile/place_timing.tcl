# Placed tile timing at the slow corner: scan flops, clock gates, 5% OCV, 30 ps uncertainty

set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(PLACE_ODB)
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_SS_*.lib*]] {
    read_liberty $lib
}
source $platform/setRC.tcl

set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]

# A database after the tree is timed with propagated clocks and port budgets
# against the tree's mean arrival.
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] ? $::env(CLOCK_TREE_BUILT) : 0}]
source $::env(PWD)/constraints/mlse_tile.sdc
estimate_parasitics -placement

puts "mode $mode, corner SS 0.63 V 100 C, placement parasitics, clock tree built $::clock_tree_built"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 6 -endpoint_path_count 1 -unique_paths_to_endpoint \
    -fields {fanout slew cap} -digits 1

# Violations by unit
set units {}
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_full_name [get_property $path endpoint]]
    regsub {/[^/]+$} $pin {} inst
    regsub {\\?\[\d+\\?\]\$_.*$|\$_.*$} $inst {} unit
    regsub {/[^/]*$} $unit {} unit
    dict incr units $unit
}
puts "Failing endpoints by unit:"
dict for {unit count} $units {
    puts [format "  %6d  %s" $count $unit]
}

# Vt share
set total 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master isFiller] || [string match TAPCELL* [$master getName]]} continue
    incr total
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
puts [format "SLVT cells: %d of %d (%.1f%%)" $slvt $total [expr {100.0 * $slvt / $total}]]
