# One corner's Liberty view of the top, in a session of its own

set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set process [dict get {slow SS typical TT fast FF} $corner]

# Cells, SRAMs and the tile at this corner
# Several corners in one session would give every view the slow
# clock-to-output, as for the tile.
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_${process}_*.lib*]] {
    read_liberty $lib
}
foreach sram {fakeram_256x64 fakeram7_256x32 fakeram7_64x28} {
    read_liberty $platform/lib/NLDM/$sram.lib
}
read_liberty $::env(VIEW_TILE_LIBS)/mlse_tile_$corner.lib
read_db $::env(VIEW_ODB)

set wired 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        incr wired
    }
}
if {$wired == 0} {
    utl::error FLW 1201 "[file tail $::env(VIEW_ODB)] has no signal wires to extract"
}

# Parasitics
# The kit has one set of extraction rules for every corner.
# extract_parasitics leaves its result in the database, so it goes through a
# SPEF to reach the timer, or the view would have no wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef_file $out/mlse_top_$corner.spef
write_spef $spef_file
read_spef $spef_file
file delete $spef_file

# Input slews
# The view is timed at the tile view's slews, 60 ps on data and 40 ps on the
# two clocks, and carries the data figure as max_transition on its timed
# inputs, so that the chip's own repair holds the ports to it.
set data_slew 60
set clock_slew 40
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk ring_clk}} {
        lappend data_inputs $port
    }
}
set_input_transition $data_slew $data_inputs
set_input_transition $clock_slew [get_ports {clk ring_clk}]
set constants {clk ring_clk scan_en test_mode}

# The top's SDC without set_driving_cell, which write_timing_model would
# count into every arc from an input, and without set_load, since the chip
# gives the outputs their load
set sdc_in [open $::env(VIEW_SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set sdc_file $out/mlse_top_views_$corner.sdc
set sdc_out [open $sdc_file w]
set dropped 0
foreach line [split $sdc_text \n] {
    if {[regexp {^\s*set_driving_cell} $line]} {
        incr dropped
        continue
    }
    if {[regexp {^\s*set_load} $line]} {
        continue
    }
    puts $sdc_out $line
}
close $sdc_out
if {$dropped == 0} {
    utl::error FLW 1202 "No set_driving_cell line found in $::env(VIEW_SDC)"
}

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file
set_clock_latency -source 0 [all_clocks]
report_worst_slack -max
report_worst_slack -min

write_timing_model -library_name mlse_top_$corner $out/mlse_top_$corner.lib

# max_transition on the timed inputs of the written view
set lib_file [open $out/mlse_top_$corner.lib]
set lib_text [read $lib_file]
close $lib_file
set limited 0
set lib_lines {}
foreach line [split $lib_text \n] {
    lappend lib_lines $line
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin_name] && $pin_name ni $constants
        && [llength [get_ports -quiet $pin_name]] && [get_property [get_ports $pin_name] direction] eq "input"} {
        lappend lib_lines "      max_transition : $data_slew;"
        incr limited
    }
}
if {$limited == 0} {
    utl::error FLW 1203 "No input pin found in the written view to carry max_transition"
}
set lib_file [open $out/mlse_top_$corner.lib w]
puts -nonewline $lib_file [join $lib_lines \n]
close $lib_file
utl::info FLW 1204 "Top $corner view: $wired nets with wires, max_transition $data_slew ps on $limited input pins"
puts "top_views: done"
