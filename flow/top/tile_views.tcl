# Abstract LEF and one corner's Liberty of the tile
#
# Run once per corner, each in a fresh session: with several corners loaded,
# write_timing_model gives every view the slow clock-to-output, which hides
# hold misses at the top.

set corner $::env(TILE_CORNER)
set out $::env(TILE_VIEWS)
set tree $::env(TILE_TREE)
set routed $::env(TILE_ROUTED)
set platform $::env(FLOW_HOME)/platforms/asap7

set process [dict get {slow SS typical TT fast FF} $corner]

# Tile database and this corner's cells
read_db $::env(TILE_ODB)
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_${process}_*.lib*]] {
    read_liberty $lib
}
source $platform/setRC.tcl

# A routed stage must carry signal wires, or the views would silently fall
# back to estimates.
set wired 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        incr wired
    }
}
if {$routed && $wired == 0} {
    utl::error FLW 970 "[file tail $::env(TILE_ODB)] is taken as routed but has no signal wires"
}
utl::info FLW 971 "Tile $corner view from [file tail $::env(TILE_ODB)]: tree $tree, routed $routed, $wired nets with wires"

# The tile's SDC without set_driving_cell: write_timing_model would count the
# clock port's driver into every arc (about 25 ps), which flatters hold at the top.
set sdc_in [open $::env(TILE_SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set sdc_file $out/mlse_tile_views_$corner.sdc
set sdc_out [open $sdc_file w]
foreach line [split $sdc_text \n] {
    if {[regexp {^\s*set_driving_cell} $line]} continue
    puts $sdc_out $line
}
close $sdc_out

# With a tree, the SDC propagates the clock, and the view then carries the
# tile's insertion delay in its clock tree path arcs, which the top's tree
# builder reads.
set ::clock_tree_built $tree
read_sdc $sdc_file

# Input slews
# The view is timed with the slews that the top's repair keeps at the tile's
# pins, and the Liberty file then carries the data limit as each timed input
# pin's max_transition, so the top's repair and sign-off hold the top to it.
# scan_en and test_mode are constant in every mode and keep the cells' limits.
set data_slew 60
set clock_slew 40
set data_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set_input_transition $data_slew $data_inputs
set_input_transition $clock_slew [get_ports clk]

# Parasitics: extracted once routed (the kit has one set of rules for every
# corner), estimated before
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
} else {
    estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# Insertion delay, for the record: the early and late latency of a rising
# clk edge over the register clock pins
if {$tree} {
    report_worst_slack -max
    set early {}
    set late {}
    foreach pin [all_registers -clock_pins] {
        set vertex [lindex [$pin vertices] 0]
        foreach side {min max} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {[regexp {\mclk \^ \(clock prop\)} [$path tag]]} {
                    lappend [expr {$side eq "min" ? "early" : "late"}] [sta::time_sta_ui [$path arrival]]
                }
            }
            $paths finish
        }
    }
    if {![llength $early] || ![llength $late]} {
        utl::error FLW 973 "No propagated clk arrival at the tile's registers"
    }
    utl::info FLW 972 [format "Tile clock latency at %d register pins, %s: early %.1f, late %.1f ps" \
        [llength [all_registers -clock_pins]] $corner [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}

write_timing_model -library_name mlse_tile_$corner $out/mlse_tile_$corner.lib

set lib_file [open $out/mlse_tile_$corner.lib]
set lib_text [read $lib_file]
close $lib_file
set limited 0
set lib_lines {}
foreach line [split $lib_text \n] {
    lappend lib_lines $line
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin_name] && $pin_name ni {clk scan_en test_mode} \
        && [llength [get_ports -quiet $pin_name]] && [get_property [get_ports $pin_name] direction] eq "input"} {
        lappend lib_lines "      max_transition : $data_slew;"
        incr limited
    }
}
if {$limited == 0} {
    utl::error FLW 974 "No input pin found in the written view to carry max_transition"
}
set lib_file [open $out/mlse_tile_$corner.lib w]
puts -nonewline $lib_file [join $lib_lines \n]
close $lib_file
utl::info FLW 975 "max_transition $data_slew ps on $limited input pins of the $corner view"
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/mlse_tile.lef
}
puts "tile_views: done"
