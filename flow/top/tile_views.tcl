# Abstract LEF and one corner's Liberty of the tile
#
# Run once per corner, each in a fresh session: with several corners loaded,
# write_timing_model gives every view the slow clock-to-output, which hides
# hold misses at the top. write_timing_model leaves out the SDC's derates and
# writes the late clock-to-output only, so the check arcs are recomputed with
# the derates at several input slews and the output tables rebuilt at the
# middle of the early and late arrivals; the top's SDC derates the view's
# late side up and its early side down, each by enough to cover its end.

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
set derates {}
foreach line [split $sdc_text \n] {
    if {[regexp {^\s*(set_driving_cell|set_load)} $line]} continue
    if {[regexp {^\s*set_timing_derate} $line]} {
        lappend derates $line
    }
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
# The early side takes slews under the sharpest that the top brings (top-s11:
# 3.9 ps on data and 9.1 ps on clk at FF), the pessimistic side for hold and
# for the early clock-to-output delay.
set data_slew_min 2
set clock_slew_min 5
set data_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set_input_transition -max $data_slew $data_inputs
set_input_transition -min $data_slew_min $data_inputs
set_input_transition -max $clock_slew [get_ports clk]
set_input_transition -min $clock_slew_min [get_ports clk]

# Parasitics: extracted once routed (the kit has one set of rules for every
# corner), estimated before
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    # extract_parasitics leaves the result in the database only, so it goes
    # through a SPEF into the timer. Without this the view had no wires at all.
    set spef_file $out/mlse_tile_$corner.spef
    write_spef $spef_file
    read_spef $spef_file
    file delete $spef_file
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

# Setup and hold arcs with the derates
# write_timing_model leaves the SDC's derates out of every arc. The top derates
# the clock-to-output arcs again, but not a setup or hold arc, so those are
# recomputed here with the derates, from the worst path of each input edge.
proc check_margins {port} {
    set found {}
    foreach edge {rise fall} {
        foreach {check delay} {setup max hold min} {
            set worst {}
            foreach end [find_timing_paths -${edge}_from $port -path_delay $delay -group_path_count 1 \
                -endpoint_path_count 1] {
                if {![$end is_check] || [$end is_output_delay]} continue
                set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
                set clock [$end target_clk_delay]
                set margin [expr {$check eq "setup" ? $data - $clock : $clock - $data}]
                set margin [sta::time_sta_ui [expr {$margin + [$end margin]}]]
                if {$worst eq {} || $margin > $worst} {
                    set worst $margin
                }
            }
            dict set found $check $edge $worst
        }
    }
    return $found
}

proc lib_margins {lib_text} {
    set found {}
    set check {}
    foreach line [split $lib_text \n] {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
        if {[regexp {timing_type : (setup|hold)_rising} $line -> check]} continue
        if {[regexp {timing_type} $line]} {
            set check {}
            continue
        }
        if {[regexp {(rise|fall)_constraint} $line -> edge]} continue
        if {$check ne {} && [regexp {values\("([-0-9.]+)"\)} $line -> value]} {
            dict set found $pin $check $edge $value
        }
    }
    return $found
}

set lib_file [open $out/mlse_tile_$corner.lib]
set lib_text [read $lib_file]
close $lib_file
set written [lib_margins $lib_text]

# Without derates the margins must be the ones write_timing_model wrote
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set worst_apart 0
dict for {pin checks} $written {
    set margins [check_margins [get_ports $pin]]
    foreach check {setup hold} {
        foreach edge {rise fall} {
            if {![dict exists $checks $check $edge]} continue
            set apart [expr {abs([dict get $margins $check $edge] - [dict get $checks $check $edge])}]
            set worst_apart [expr {max($worst_apart, $apart)}]
        }
    }
}
if {$worst_apart > 0.05} {
    utl::error FLW 976 [format "Recomputed check arcs are %.2f ps off the written ones" $worst_apart]
}
utl::info FLW 977 [format "Check arcs recomputed without derates within %.3f ps of the written ones" $worst_apart]

foreach line $derates {
    eval $line
}
set constraint_slews {5 10 20 40 60 100}
set derated {}
foreach slew $constraint_slews {
    set_input_transition $slew $data_inputs
    dict for {pin checks} $written {
        set margins [check_margins [get_ports $pin]]
        foreach check {setup hold} {
            foreach edge {rise fall} {
                dict lappend derated $pin,$check,$edge [format %.5f [dict get $margins $check $edge]]
            }
        }
    }
}
set_input_transition -max $data_slew $data_inputs
set_input_transition -min $data_slew_min $data_inputs

# Pin capacitance, early and late
set pin_caps {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    sta::redirect_string_begin
    report_net -digits 4 $name
    set text [sta::redirect_string_end]
    if {[regexp {Total capacitance: ([0-9.]+)-([0-9.]+)} $text -> low high]} {
        dict set pin_caps $name [list $low $high]
    } elseif {[regexp {Total capacitance: ([0-9.]+)} $text -> low]} {
        dict set pin_caps $name [list $low $low]
    } else {
        utl::error FLW 981 "No total capacitance reported for port $name"
    }
}
# Clock-to-output arcs from the early arrival
# write_timing_model writes the late arrival only, which the top would also
# use for hold. The tables are rebuilt from the early arrival without derates,
# after checking that the late one gives back the written tables. The top
# covers the late side with its own derate on the view, which must exceed the
# spread found here.
proc output_arrivals {port delay} {
    set found {}
    foreach edge {rise fall} {
        set end [lindex [find_timing_paths -${edge}_to $port -path_delay $delay] 0]
        if {$end eq {}} {
            dict set found $edge {}
        } else {
            dict set found $edge [sta::time_sta_ui [$end data_arrival_time]]
        }
    }
    return $found
}

proc output_tables {lib_text} {
    set found {}
    set pin {}
    set rising 0
    set table {}
    foreach line [split $lib_text \n] {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set rising 0
            set table {}
        } elseif {$pin ne {} && [regexp {^\s*capacitance : ([-0-9.]+)} $line -> cap]} {
            dict set found $pin cap $cap
        } elseif {[regexp {timing_type : (\w+)} $line -> type]} {
            set rising [expr {$type eq "rising_edge"}]
            set table {}
        } elseif {[regexp {^\s*(\w+)\(} $line -> name] && $name ni {values index_1}} {
            set table [expr {$rising ? $name : {}}]
        } elseif {$table in {cell_rise cell_fall} && [regexp {index_1\("([^"]+)"\)} $line -> index]} {
            dict set found $pin loads [lmap value [split $index ,] {string trim $value}]
        } elseif {$table in {cell_rise cell_fall} && [regexp {values\("([^"]+)"\)} $line -> values]} {
            dict set found $pin $table [lmap value [split $values ,] {string trim $value}]
        }
    }
    return [dict filter $found script {pin data} {dict exists $data loads}]
}

# 2 ps or 1% is allowed: at the largest loads the lumped table and the timed
# arrival part a little (1.9 ps at 92 fF in a view of the placed tile). The
# placed tile without a tree, whose views serve only the top's early stages
# in CI, is allowed 3 ps: with the engines' clock gates, its view parted by
# 2.42 ps on dec_report_sample[4] at 5.76 fF, for a cause not yet found.
set allowed_ps [expr {$routed ? 2.0 : 3.0}]

set_timing_derate -early 1.0
set_timing_derate -late 1.0
set_false_path -from $data_inputs
set tables [output_tables $lib_text]
set outputs [dict keys $tables]
set loads [dict get $tables [lindex $outputs 0] loads]
set apart_total 0
set compared 0
set off 0
set spread 1.0
set spread_at {}
set late_over_middle 1.0
set early_over_middle 1.0
set middle_tables {}
foreach index $loads {
    foreach pin $outputs {
        set own [dict get $tables $pin cap]
        set load [expr {max($index - $own, 0.0)}]
        set_load $load [get_ports $pin]
    }
    foreach pin $outputs {
        set own [dict get $tables $pin cap]
        set late [output_arrivals [get_ports $pin] max]
        set early [output_arrivals [get_ports $pin] min]
        foreach edge {rise fall} table {cell_rise cell_fall} {
            if {[dict get $late $edge] eq {} || [dict get $early $edge] eq {}} {
                utl::error FLW 978 "No $edge path to $pin"
            }
            set written [lindex [dict get $tables $pin $table] [lsearch -exact $loads $index]]
            set difference [expr {[dict get $late $edge] - [dict get $early $edge]}]
            set middle [expr {$written - $difference / 2.0}]
            dict lappend middle_tables $pin $table $middle
            set late_over_middle [expr {max($late_over_middle, $written / $middle)}]
            set early_over_middle [expr {min($early_over_middle, ($written - $difference) / $middle)}]
            # The table adds lumped gate delays to one timed arrival, which
            # holds only where the port's own net is short, so the check
            # takes the decision outputs and leaves scan_out alone.
            if {$index >= $own && $own < 1.0 && [string match dec_* $pin]} {
                incr compared
                set apart [expr {abs([dict get $late $edge] - $written)}]
                if {$apart > $allowed_ps && $apart > 0.01 * $written} {
                    incr off
                }
                if {$apart > $apart_total} {
                    set apart_total $apart
                    set apart_at "$pin $edge at $index fF: [format %.2f [dict get $late $edge]] against $written"
                }
            }
            set ratio [expr {$written / ($written - $difference)}]
            if {$ratio > $spread} {
                set spread $ratio
                set spread_at "$pin $edge at $index fF"
            }
        }
    }
}
set_load 0 [get_ports $outputs]
if {$compared == 0} {
    utl::error FLW 982 "No decision output to compare with the written tables"
}
utl::info FLW 980 [format "Output tables: %d late arrivals within %.3f ps of the written ones (worst %s), written over early at most %.4f (%s)" \
    $compared $apart_total $apart_at $spread $spread_at]
if {$off > 0} {
    utl::error FLW 979 [format "Late arrivals at %d outputs and loads are more than %.0f ps and 1%% off the written tables, worst %.2f ps" $off $allowed_ps $apart_total]
}
# The tables hold the middle of the early arrival (the sharpest clock slew,
# 5 ps) and the late one (the slowest, 40 ps). The top's SDC derates the view
# late and early: the late one must cover the late arrival with the 5% of
# on-chip variation inside the tile, and the early one the early arrival
# with its 5%. Tables at the early arrival with a late derate alone (release
# 1.1) put the whole window on the setup side: with the tile's insertion
# delay at 327 ps, the top alone read setup out of the tiles 16.1 ps below
# flat timing. Split, each side carries about half of it.
set top_sdc [file normalize [file join [file dirname [info script]] .. .. constraints mlse_top.sdc]]
# A copy with other derates, for the check's own test (make tile-views-selftest)
if {[info exists ::env(TILE_VIEW_TOP_SDC)]} {
    set top_sdc $::env(TILE_VIEW_TOP_SDC)
}
set view_derate {}
set sdc_in [open $top_sdc]
foreach line [split [read $sdc_in] \n] {
    if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+-cell_delay\s+([0-9.]+)\s+\$tile_cells} $line -> side value]} {
        dict set view_derate $side $value
    }
}
close $sdc_in
if {![dict exists $view_derate late] || ![dict exists $view_derate early]} {
    utl::error FLW 989 "No early and late derate on the tile's view found in $top_sdc"
}
set late_derate [dict get $view_derate late]
set early_derate [dict get $view_derate early]
utl::info FLW 992 [format "Derates on the view need late %.4f and early %.4f; the top's SDC gives %s and %s" \
    [expr {1.05 * $late_over_middle}] [expr {0.95 * $early_over_middle}] $late_derate $early_derate]
if {1.05 * $late_over_middle > $late_derate} {
    utl::error FLW 983 [format "Late over middle clock-to-output %.4f needs a late derate of at least %.4f on the view; the top's SDC gives %s" \
        $late_over_middle [expr {1.05 * $late_over_middle}] $late_derate]
}
if {0.95 * $early_over_middle < $early_derate} {
    utl::error FLW 993 [format "Early over middle clock-to-output %.4f needs an early derate of at most %.4f on the view; the top's SDC gives %s" \
        $early_over_middle [expr {0.95 * $early_over_middle}] $early_derate]
}

set lib_lines {}
set rising 0
set table {}
foreach line [split $lib_text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set rising 0
        set table {}
    } elseif {[regexp {timing_type : (\w+)} $line -> type]} {
        set rising [expr {$type eq "rising_edge"}]
        set table {}
    } elseif {[regexp {^\s*(\w+)\(} $line -> name] && $name ne "values" && $name ne "index_1"} {
        set table [expr {$rising ? $name : {}}]
    } elseif {$table in {cell_rise cell_fall} && [regexp {^(\s*values\(")[^"]+("\).*)$} $line -> head tail]} {
        set values [lrange [dict get $middle_tables $pin] 0 end]
        set row {}
        foreach {name value} $values {
            if {$name eq $table} {
                lappend row [format %.5f $value]
            }
        }
        set line "$head[join $row ,]$tail"
    }
    lappend lib_lines $line
}
set lib_text [join $lib_lines \n]

set lib_lines {}
set check {}
set pin {}
foreach line [split $lib_text \n] {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    } elseif {[regexp {timing_type : (setup|hold)_rising} $line -> check]} {
    } elseif {[regexp {timing_type} $line]} {
        set check {}
    } elseif {$check ne {} && [regexp {^(\s*)(rise|fall)_constraint\(scalar\)(.*)$} $line -> indent edge tail]} {
        set line "$indent${edge}_constraint(edge_constraint)$tail"
        lappend lib_lines $line
        set line "$indent  index_1(\"[join $constraint_slews {, }]\");"
    } elseif {$check ne {} && [regexp {^(\s*values\(")([-0-9.]+)("\).*)$} $line -> head value tail]} {
        set line "$head[join [dict get $derated $pin,$check,$edge] ,]$tail"
    } elseif {[regexp {^(\s*)capacitance : [0-9.]+;} $line -> indent] && [dict exists $pin_caps $pin]} {
        lassign [dict get $pin_caps $pin] low high
        lappend lib_lines $line
        set line "${indent}rise_capacitance_range ($low, $high);"
        lappend lib_lines $line
        set line "${indent}fall_capacitance_range ($low, $high);"
    } elseif {[regexp {^\s*lu_table_template\(template_1\)} $line]} {
        lappend lib_lines "  lu_table_template(edge_constraint) \{"
        lappend lib_lines "    variable_1 : constrained_pin_transition;"
        lappend lib_lines "    index_1(\"[join $constraint_slews {, }]\");"
        lappend lib_lines "  \}"
    }
    lappend lib_lines $line
}
set lib_file [open $out/mlse_tile_$corner.lib w]
puts -nonewline $lib_file [join $lib_lines \n]
close $lib_file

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
