# One timing session for the measurements: the tile alone, the top alone or the flat hierarchy
# Runs in openroad for a level (read from its database) and in sta for the flat netlist.

set session $::env(MEASURE_SESSION)
set corner $::env(MEASURE_CORNER)
set ::SIGNOFF_MODE $::env(MEASURE_MODE)
set ::clock_tree_built $::env(MEASURE_PROPAGATED)
set parasitics $::env(MEASURE_PARASITICS)
set out [open $::env(MEASURE_RECORDS).tmp w]

proc record {args} {
    puts $::out [join $args \t]
}

proc step {text} {
    puts "measure: [clock format [clock seconds] -format %H:%M:%S] $text"
}

proc ps {seconds} {
    if {abs($seconds) > 1e-3} {
        return none
    }
    return [format %.2f [sta::time_sta_ui $seconds]]
}

proc ref_of {cell} {
    return [get_property $cell ref_name]
}

# Libraries of the corner
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_${corner}_nldm_2*.lib*]] {
    # The kit ships a second, newer SIMPLE RVT view at FF only
    if {[string match *_250407.* $lib]} continue
    read_liberty $lib
}
foreach name {fakeram_256x64 fakeram7_256x32 fakeram7_64x28} {
    read_liberty $platform/lib/NLDM/$name.lib
}
if {$session eq "top"} {
    read_liberty $::env(MEASURE_TILE_LIB)
}

# Design and parasitics
set spef_reads {}
if {$session eq "flat"} {
    read_verilog $::env(MEASURE_TILE_NETLIST)
    read_verilog $::env(MEASURE_TOP_NETLIST)
    link_design mlse_top
    set tiles [lsort [lmap cell [get_cells -filter "ref_name == mlse_tile" *] {get_full_name $cell}]]
    record tiles {*}$tiles
    foreach tile $tiles {
        lappend spef_reads [list -path $tile $::env(MEASURE_TILE_SPEF)]
    }
    lappend spef_reads [list $::env(MEASURE_TOP_SPEF)] [list $::env(MEASURE_BOUNDARY_SPEF)]
} else {
    read_db $::env(MEASURE_ODB)
    if {$parasitics eq "spef"} {
        lappend spef_reads [list $::env(MEASURE_SPEF)]
    } else {
        source $::env(MEASURE_RC)
    }
}
step "design read"
foreach spef $spef_reads {
    read_spef {*}$spef
}
step "parasitics read"
record session $session $::SIGNOFF_MODE $corner $::clock_tree_built $parasitics
set tiles [lsort [lmap cell [get_cells -quiet -filter "ref_name == mlse_tile" *] {get_full_name $cell}]]

source $::env(MEASURE_SDC)

step "constraints read"

# Loads set by the SDC are timed wrongly until the SPEF with the ports is read again
if {$parasitics eq "estimate"} {
    estimate_parasitics -placement
} elseif {$session eq "flat"} {
    read_spef {*}[lindex $spef_reads end-1]
    read_spef {*}[lindex $spef_reads end]
} else {
    read_spef {*}[lindex $spef_reads end]
}

# Annotation
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {[info exists ::env(MEASURE_ANNOTATION)]} {
    set file [open $::env(MEASURE_ANNOTATION) w]
    puts $file $text
    close $file
}
step "annotation checked"
set unannotated [expr {[regexp {Found (\d+) unannotated drivers} $text -> count] ? $count : "unread"}]
set partial [expr {[regexp {Found (\d+) partially unannotated drivers} $text -> count] ? $count : 0}]

# Drivers whose net has no load (the tree's dummy clock loads) have no wire to annotate. Past the
# first 5,000 names every driver counts as loaded, because each name lookup scans the netlist.
set loaded 0
set looked 0
set section [lindex [split [string map [list "Found " \x01] $text] \x01] 1]
foreach line [lrange [split $section \n] 1 end] {
    set name [string trim $line]
    if {$name eq ""} continue
    set loads 1
    if {[incr looked] <= 5000 && ![llength [get_ports -quiet $name]] && [llength [set pin [get_pins -quiet $name]]]} {
        set net [get_nets -quiet -of_objects $pin]
        set loads 0
        if {[llength $net] && $net ne "NULL"} {
            set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        }
    }
    if {$loads} {
        incr loaded
        if {$loaded <= 20} {
            record unannotated $name
        }
    }
}
record annotation $unannotated $partial $loaded
set section [lindex [split [string map [list "Found " \x01] $text] \x01] 2]
foreach line [lrange [split $section \n] 1 20] {
    if {[string trim $line] ne ""} {
        record partial [string trim $line]
    }
}

# Slack and worst paths
foreach {side delay count} {setup max 5000 hold min 2000} {
    record slack $side [ps [sta::worst_slack_cmd $delay]] [ps [sta::total_negative_slack_cmd $delay]]
    foreach path [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
        record path $side [ps [$path slack]] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
    }
}

step "paths reported"

# Worst paths across the tile edge
set inputs {feed_* tbl_* rst_n}
set outputs {dec_*}
if {$session eq "tile"} {
    set crossings [list into -from [get_ports $inputs] out -to [get_ports $outputs]]
} else {
    set into {}
    set from {}
    foreach tile $tiles {
        foreach pattern $inputs {
            lappend into {*}[get_pins $tile/$pattern]
        }
        lappend from {*}[get_pins $tile/$outputs]
    }
    set crossings [list into -through $into out -through $from]
}
foreach {label option pins} $crossings {
    if {![llength $pins]} {
        record crossing $label none none none none
        continue
    }
    foreach {side delay} {setup max hold min} {
        set paths [find_timing_paths $option $pins -path_delay $delay -group_path_count 3 -endpoint_path_count 1 \
            -sort_by_slack]
        if {![llength $paths]} {
            record crossing $label $side none none none
        }
        foreach path $paths {
            record crossing $label $side [ps [$path slack]] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
        }
    }
}
step "tile edge paths reported"

# Clock arrivals at registers, SRAM clock pins and tile clock pins
if {$::env(MEASURE_LATENCY)} {
    if {$::clock_tree_built} {
        record mean clk [format %.2f [mean_clock_arrival clk]]
    }
    set macros {}
    set falling 0
    foreach pin [sta::all_registers -clock_pins -rise_clock clk -edge_triggered] {
        set ref [[[$pin instance] cell] name]
        if {$ref eq "mlse_tile" || [string match fakeram* $ref]} {
            continue
        }
        set vertex [lindex [$pin vertices] 0]
        set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
        set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
        if {$early eq "NULL" || $late eq "NULL"} {
            record latency register [get_full_name $pin] none none
            continue
        }
        record latency register [get_full_name $pin] [ps [$early arrival]] [ps [$late arrival]]
    }
    record falling [llength [sta::all_registers -clock_pins -fall_clock clk -edge_triggered]]

    set clock_pins {}
    foreach cell [get_cells -hierarchical -filter "ref_name =~ fakeram*" *] {
        lappend clock_pins sram [get_pins -of_objects $cell -filter "name == clk"]
    }
    if {$session eq "top"} {
        foreach cell [get_cells -filter "ref_name == mlse_tile" *] {
            lappend clock_pins tile [get_pins -of_objects $cell -filter "name == clk"]
        }
    } elseif {$session eq "flat"} {
        # A tile's clk is a hierarchical pin, so its arrival is read at the cells it drives inside the tile
        foreach tile $tiles {
            foreach pin [get_pins -of_objects [get_nets $tile/clk]] {
                if {[get_property $pin direction] eq "input" && [string match $tile/* [get_full_name $pin]]} {
                    lappend clock_pins tile $pin
                }
            }
        }
    }
    foreach {kind pin} $clock_pins {
        set vertex [lindex [$pin vertices] 0]
        set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
        set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
        if {$early eq "NULL" || $late eq "NULL"} {
            record latency $kind [get_full_name $pin] none none
        } else {
            record latency $kind [get_full_name $pin] [ps [$early arrival]] [ps [$late arrival]]
        }
    }

    # Registers on the paths between the levels
    if {$session eq "tile"} {
        set into [get_ports $inputs]
        set from [get_ports $outputs]
    }
    if {[llength $into] && [llength $from]} {
        if {$session ne "tile"} {
            foreach cell [sta::get_fanin -to $into -startpoints_only -only_cells -flat -trace_arcs timing] {
                record edge drives_tile [get_full_name $cell] [ref_of $cell]
            }
            foreach cell [sta::get_fanout -from $from -endpoints_only -only_cells -flat -trace_arcs timing] {
                record edge from_tile [get_full_name $cell] [ref_of $cell]
            }
        }
        if {$session ne "top"} {
            foreach cell [sta::get_fanout -from $into -endpoints_only -only_cells -flat -trace_arcs timing] {
                record edge tile_input [get_full_name $cell] [ref_of $cell]
            }
            foreach cell [sta::get_fanin -to $from -startpoints_only -only_cells -flat -trace_arcs timing] {
                record edge tile_output [get_full_name $cell] [ref_of $cell]
            }
        }
    } else {
        record edge none
    }
}

step "done"
record end
close $out
file rename -force $::env(MEASURE_RECORDS).tmp $::env(MEASURE_RECORDS)
