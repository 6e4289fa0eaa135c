# Worst add-compare-select loop of each engine at SS, checked against the sign-off's timing

set platform $::env(FLOW_HOME)/platforms/asap7
set root $::env(PWD)
set tile_run $::env(TILE_RUN)
set signoff_run $::env(SIGNOFF_RUN)
set tolerance 5.0

# Tile, SS cells and parasitics
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_SS_*.lib*]] {
    read_liberty $lib
}
read_db $::env(TILE_ODB)
read_spef $::env(TILE_SPEF)

# Constraints in func mode
# The SDC measures the mean clock arrival for its port budgets on whatever
# parasitics are loaded, so the SPEF is read before it and again after it.
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $root/constraints/mlse_tile.sdc
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(TILE_SPEF)

set period [get_property [get_clocks clk] period]
set written [file join $::env(ACS_WORK) effective.sdc]
write_sdc $written
set sdc_in [open $written]
set derates {}
set uncertainty {}
foreach line [split [read $sdc_in] \n] {
    if {[regexp {^set_timing_derate\s+(-early|-late)\s.*?([\d.]+)$} $line -> side value]} {
        dict set derates $side $value
    }
    if {[regexp {^set_clock_uncertainty\s+(-setup)?\s*([\d.]+)\s.*clk} $line -> side value] && $side eq "-setup"} {
        set uncertainty $value
    }
}
close $sdc_in
if {[dict size $derates] != 2 || $uncertainty eq ""} {
    error "no derate or setup uncertainty found in $written"
}

# Sign-off's setup slack of each endpoint
set table_file $::env(SIGNOFF_STA)
set table_in [open $table_file]
set signoff_slack {}
foreach line [split [read $table_in] \n] {
    if {![string match "slack\tmax\tsetup\t*" $line]} continue
    set fields [split $line \t]
    if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 4]]} {
        error "unparsed slack row in $table_file: $line"
    }
    dict set signoff_slack [lindex $fields 5] [list [expr {[lindex $fields 4] * 1000.0}] [lindex $fields 6]]
}
close $table_in
if {![dict size $signoff_slack]} {
    error "no setup slack rows in $table_file"
}

proc full {object} { get_full_name $object }

proc cell_of {pin_name} { file dirname $pin_name }

proc vt {master} {
    switch -glob $master {
        *_ASAP7_75t_SL { return SLVT }
        *_ASAP7_75t_L { return LVT }
        *_ASAP7_75t_R { return RVT }
    }
    error "no threshold voltage known for $master"
}

proc path_metric_registers {engine} {
    set found {}
    foreach cell [all_registers -cells] {
        set name [full $cell]
        if {[string match "g_engine\\\[$engine\\\].u_engine/u_acs/*" $name] && ![string match */dec\\\[* $name]} {
            lappend found $name
        }
    }
    return $found
}

proc d_pins {names} { lmap name $names { full [get_pins $name/D] } }

# One path as report_checks prints it, split into launch, data and capture lines
proc path_report {from to} {
    sta::redirect_string_begin
    report_checks -path_delay max -from [get_cells $from] -to [get_pins $to] \
        -format full_clock_expanded -fields {input_pins} -digits 2
    set text [sta::redirect_string_end]
    set edges {}
    set lines {}
    set summary {}
    set section launch
    foreach line [split $text \n] {
        set line [string trimright $line]
        if {$line eq "" || [regexp {^(Startpoint|Endpoint|Path Group|Path Type):} $line]
            || [regexp {^\s+\((rising|falling) edge-triggered flip-flop clocked by \S+\)$} $line]
            || [regexp {^\s*Delay\s+Time\s+Description$} $line] || [regexp {^-+$} $line]} {
            continue
        }
        if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+clock (\S+) \((rise|fall) edge\)$} $line -> incr time clock edge]} {
            lappend edges [list $clock $edge $time]
            if {[llength $edges] == 2} {
                set section capture
            }
        } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)$} $line -> incr time mark pin master]} {
            lappend lines [list $section $pin $master $incr $time]
        } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(clock source latency|clock uncertainty|clock reconvergence pessimism|library setup time)$} $line -> incr time label]} {
            dict set summary $label $incr
        } elseif {[regexp {^\s*(-?[\d.]+)\s+data (arrival|required) time$} $line -> time key]
                  || [regexp {^\s*(-?[\d.]+)\s+(slack) \((MET|VIOLATED)\)$} $line -> time key]} {
            # the closing summary repeats both times, the arrival negated
            if {![dict exists $summary $key]} {
                dict set summary $key $time
            }
        } else {
            error "unparsed report_checks line: '$line'"
        }
    }
    foreach label {arrival required slack} {
        if {![dict exists $summary $label]} {
            error "report_checks from $from to $to gave no $label line"
        }
    }
    return [dict create edges $edges lines $lines summary $summary]
}

# Cells of the data path after the launch register's clock pin: instance,
# master, wire delay to its input, its own delay, arrival at its output
proc path_cells {report start} {
    set launch [lsearch -all -inline -index 0 [dict get $report lines] launch]
    set first [lsearch -exact -index 1 $launch $start/CLK]
    if {$first < 0} {
        error "no clock pin of $start on the path"
    }
    set cells {}
    set wire 0.0
    set last [expr {[llength $launch] - 1}]
    for {set index [expr {$first + 1}]} {$index <= $last} {incr index} {
        lassign [lindex $launch $index] section pin master incr time
        if {$index == $last} {
            lappend cells [list [cell_of $pin] $master $incr "" $time]
        } elseif {[get_property [get_pins $pin] direction] eq "input"} {
            set wire $incr
        } else {
            lappend cells [list [cell_of $pin] $master $wire $incr $time]
            set wire 0.0
        }
    }
    return $cells
}

# Checks, each returning its problems
proc check_ends {start end registers} {
    set problems {}
    if {[lsearch -exact $registers $start] < 0} {
        lappend problems "starts at $start, which is no path-metric bit of this engine"
    }
    if {[lsearch -exact $registers [cell_of $end]] < 0} {
        lappend problems "ends at $end, which is no path-metric bit of this engine"
    }
    return $problems
}

proc check_cycle {report period} {
    set edges [dict get $report edges]
    if {[llength $edges] != 2} {
        return [list "found [llength $edges] clock edges in the report, not a launch and a capture edge"]
    }
    lassign $edges launch capture
    set problems {}
    foreach edge $edges {
        if {[lrange $edge 0 1] ne {clk rise}} {
            lappend problems "clock edge '[lrange $edge 0 1]' is not a rising edge of clk"
        }
    }
    set apart [expr {[lindex $capture 2] - [lindex $launch 2]}]
    if {abs($apart - $period) > 0.01} {
        lappend problems "capture edge is [format %.2f $apart] ps after the launch edge, not one period ([format %g $period] ps)"
    }
    return $problems
}

proc fan_in {registers} {
    set found {}
    foreach register $registers {
        dict set found $register [lmap cell [get_fanin -to [get_pins $register/D] -startpoints_only -only_cells] {full $cell}]
    }
    return $found
}

proc fan_out {registers} {
    set found {}
    foreach register $registers {
        set ends {}
        foreach pin [get_fanout -from [get_pins -of_objects [get_cells $register] -filter "direction == output"] -endpoints_only -flat] {
            if {[get_property $pin name] eq "D"} {
                lappend ends [cell_of [full $pin]]
            }
        }
        dict set found $register $ends
    }
    return $found
}

# The data pins are traced alone. Scan inputs are held off in func mode, and
# the chains run from one path-metric bit to the next.
proc check_structure {registers others inputs outputs} {
    set problems {}
    set fed {}
    set feeding {}
    foreach register $registers {
        set sources [dict get $inputs $register]
        foreach source $sources {
            dict set feeding $source 1
        }
        foreach sink [dict get $outputs $register] {
            dict set fed $sink 1
        }
        set own 0
        foreach source $sources {
            if {[lsearch -exact $registers $source] >= 0} {
                incr own
            }
            if {[lsearch -exact $others $source] >= 0} {
                lappend problems "$register is fed by $source of the other engine"
            }
        }
        if {$own == 0} {
            lappend problems "$register is fed by no path-metric bit of its engine, so the loop does not close on it"
        }
    }
    foreach register [dict keys $fed] {
        if {[dict exists $feeding $register] && [lsearch -exact $registers $register] < 0} {
            lappend problems "path-metric bits reach path-metric bits through $register"
        }
    }
    return $problems
}

proc check_signoff {endpoint ours table tolerance} {
    if {![dict exists $table $endpoint]} {
        return [list "sign-off has no setup slack for $endpoint"]
    }
    set theirs [lindex [dict get $table $endpoint] 0]
    if {abs($ours - $theirs) > $tolerance} {
        return [list [format "%s: %.2f ps here, %.2f ps at sign-off" $endpoint $ours $theirs]]
    }
    return {}
}

proc worst {args} {
    set paths [find_timing_paths -path_delay max -group_path_count 1 {*}$args]
    if {![llength $paths]} {
        error "no timing path found for $args"
    }
    set path [lindex $paths 0]
    list [get_property $path slack] [full [get_property $path startpoint]] [full [get_property $path endpoint]]
}

# Each engine's loop
set results {}
set failures {}
foreach engine {0 1} {
    set registers [path_metric_registers $engine]
    set others [path_metric_registers [expr {1 - $engine}]]
    if {![llength $registers]} {
        error "no path-metric register found for engine $engine"
    }
    set ends [d_pins $registers]

    lassign [worst -from [get_cells $registers] -to [get_pins $ends]] slack start_pin end
    set start [cell_of $start_pin]
    set report [path_report $start $end]
    set reported [dict get $report summary slack]
    if {abs($reported - $slack) > 0.01} {
        error "report_checks gives $reported ps from $start to $end, find_timing_paths $slack ps"
    }
    set cells [path_cells $report $start]
    set vts [dict create LVT 0 SLVT 0 RVT 0]
    foreach cell [lrange $cells 1 end-1] {
        dict incr vts [vt [lindex $cell 1]]
    }

    set problems [concat [check_ends $start $end $registers] [check_cycle $report $period]]
    set inputs [fan_in $registers]
    set outputs [fan_out $registers]
    lappend problems {*}[check_structure $registers $others $inputs $outputs]

    lassign [worst -to [get_pins $end]] end_slack end_start
    lappend problems {*}[check_signoff $end $end_slack $signoff_slack $tolerance]
    lassign [worst -to [get_pins $ends]] into_slack into_start into_end
    lappend problems {*}[check_signoff $into_end $into_slack $signoff_slack $tolerance]

    foreach problem $problems {
        lappend failures "engine $engine: $problem"
    }
    dict set results $engine [dict create registers $registers others $others inputs $inputs outputs $outputs \
        slack $slack start $start end $end report $report cells $cells vts $vts problems $problems \
        end_slack $end_slack end_start $end_start into_slack $into_slack into_start $into_start into_end $into_end]
    puts [format "engine %d: loop %.2f ps, %d cells (LVT %d, SLVT %d, RVT %d), %s -> %s" $engine $slack \
        [expr {[llength $cells] - 2}] [dict get $vts LVT] [dict get $vts SLVT] [dict get $vts RVT] $start $end]
}

# Bad inputs
# Every check must fail once on a wrong input, or its pass means nothing.
set missed {}
set engine_0 [dict get $results 0]
set engine_1 [dict get $results 1]
set bad_checks [dict create \
    "a start in the other engine" [check_ends [dict get $engine_1 start] [dict get $engine_0 end] [dict get $engine_0 registers]] \
    "one path-metric bit left out of the set" [check_structure [lrange [dict get $engine_0 registers] 1 end] \
        [dict get $engine_0 others] [dict get $engine_0 inputs] [dict get $engine_0 outputs]] \
    "a sign-off slack 6 ps away" [check_signoff [dict get $engine_0 end] [dict get $engine_0 end_slack] \
        [dict create [dict get $engine_0 end] [list [expr {[dict get $engine_0 end_slack] + 6.0}] x]] $tolerance] \
    "an endpoint missing at sign-off" [check_signoff [dict get $engine_0 end] [dict get $engine_0 end_slack] {} $tolerance]]
set_multicycle_path -setup 2 -from [get_cells [dict get $engine_1 start]] -to [get_pins [dict get $engine_1 end]]
dict set bad_checks "a two-cycle exception on the loop" \
    [check_cycle [path_report [dict get $engine_1 start] [dict get $engine_1 end]] $period]
dict for {case problems} $bad_checks {
    if {![llength $problems]} {
        lappend missed $case
    }
    puts "bad input, $case: [expr {[llength $problems] ? "fails: [lindex $problems 0]" : "PASSES"}]"
}
foreach case $missed {
    lappend failures "check did not fail on $case"
}

# Report
proc table {header rows} {
    set widths [lmap column $header { string length $column }]
    foreach row $rows {
        set index 0
        foreach field $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $field])}]
            incr index
        }
    }
    set rule [join [lmap width $widths { string repeat = $width }] "  "]
    set lines [list $rule]
    foreach row [concat [list $header] [list {}] $rows] {
        if {$row eq ""} {
            lappend lines $rule
            continue
        }
        set index 0
        lappend lines [string trimright [join [lmap field $row {
            set text [format "%-*s" [lindex $widths $index] $field]
            incr index
            set text
        }] "  "]]
    }
    lappend lines $rule
    join $lines \n
}

proc ps {value} { format %+.1f $value }

proc literal {text} { return "``$text``" }

set summary_rows {}
set signoff_rows {}
foreach engine {0 1} {
    set result [dict get $results $engine]
    dict with result {
        lappend summary_rows [list $engine [ps $slack] [expr {[llength $cells] - 2}] [dict get $vts LVT] \
            [dict get $vts SLVT] [dict get $vts RVT] [literal $start] [literal [cell_of $end]] \
            [expr {[llength $problems] ? "FAIL" : "met"}]]
        foreach {label ours ours_start endpoint} [list "loop endpoint" $end_slack $end_start $end \
            "worst path-metric endpoint" $into_slack $into_start $into_end] {
            if {[dict exists $signoff_slack $endpoint]} {
                lassign [dict get $signoff_slack $endpoint] theirs theirs_start
                set theirs_text [ps $theirs]
                set apart [format %.2f [expr {$ours - $theirs}]]
                set start_text [expr {[cell_of $theirs_start] eq [cell_of $ours_start] ? "same" : [literal [cell_of $theirs_start]]}]
            } else {
                lassign {missing n/a n/a} theirs_text apart start_text
            }
            lappend signoff_rows [list $engine $label [literal [cell_of $endpoint]] [literal [cell_of $ours_start]] \
                [ps $ours] $theirs_text $apart $start_text]
        }
    }
}

set report_file $::env(ACS_REPORT)
set out [open $report_file.tmp w]
puts $out ".. Generated by ``make tile-acs-report`` from flow/tile/acs_report.tcl for run $tile_run, compared with sign-off run $signoff_run."
puts $out ""
puts $out "======================================"
puts $out "Add-compare-select loop of the engines"
puts $out "======================================"
puts $out ""
puts $out "Each engine's add-compare-select closes on its own path-metric register. We
time the worst path from a path-metric bit back to a path-metric bit of the
same engine in the routed tile of run $tile_run ([file tail $::env(TILE_ODB)] with
its extracted [file tail $::env(TILE_SPEF)]), at SS with the kit's SS libraries,
``constraints/mlse_tile.sdc`` in ``func`` mode, a propagated clock and
on-chip variation. The written constraints carry derates of
[format %g [dict get $derates -early]] early and [format %g [dict get $derates -late]] late and [format %g $uncertainty] ps of setup uncertainty, as
sign-off reads them. The clock period is [format %.0f $period] ps and slacks are in ps."
puts $out ""
puts $out [table {engine "slack ps" depth LVT SLVT RVT start end checks} $summary_rows]
puts $out ""
puts $out "The depth counts the cells between the two registers, and the Vt columns
count those cells by threshold voltage. The registers' own masters are in the
cell lists below."
puts $out ""
puts $out "The path-metric register of an engine is every flip-flop of its ``u_acs``
except the decisions (``dec``), which is the five copies of the four 12-bit
metrics, [llength [dict get $results 0 registers]] bits in engine 0 and [llength [dict get $results 1 registers]] in engine 1. The
synthesis names some copies after the compare operands (``op_a``). A path
passes its checks when it starts and ends on path-metric bits of its engine,
its capture edge is one period after its launch edge, and no other register
lies both in the fan-out of the engine's path-metric bits and in the fan-in of
their data pins (the loop has no lookahead or retimed stage). Every
path-metric bit must also be fed by a bit of its own engine and by none of
the other engine."
puts $out ""
puts $out "Sign-off comparison
==================="
puts $out ""
puts $out "Sign-off keeps the worst setup slack of each endpoint, over every start, in
``timing/func/SS/sta.tsv`` of run $signoff_run. Each row compares that
figure with the worst slack to the same endpoint here. The loop endpoint's
worst path can start at a branch metric, and then its slack lies below the
loop's. A difference above [format %.0f $tolerance] ps or a missing endpoint fails the report."
puts $out ""
puts $out [table {engine endpoint register "start here" "here ps" "sign-off ps" "difference ps" "sign-off start"} $signoff_rows]
foreach engine {0 1} {
    set result [dict get $results $engine]
    set title "Engine $engine path"
    puts $out ""
    puts $out $title
    puts $out [string repeat = [string length $title]]
    puts $out ""
    set summary [dict get $result report summary]
    puts $out [format "Launch clock edge %s ps, capture edge %s ps; uncertainty %s, clock reconvergence pessimism %s, library setup %s, required %s, arrival %s." \
        {*}[lmap edge [dict get $result report edges] { lindex $edge 2 }] \
        [dict get $summary "clock uncertainty"] [dict get $summary "clock reconvergence pessimism"] \
        [dict get $summary "library setup time"] [dict get $summary required] [dict get $summary arrival]]
    puts $out ""
    set rows {}
    foreach cell [dict get $result cells] {
        lassign $cell instance master wire delay time
        lappend rows [list [literal $instance] $master [vt $master] [format %.1f $wire] \
            [expr {$delay eq "" ? "" : [format %.1f $delay]}] [format %.1f $time]]
    }
    puts $out [table {instance master Vt "wire ps" "cell ps" "arrival ps"} $rows]
    if {[llength [dict get $result problems]]} {
        puts $out ""
        puts $out "Failed checks:"
        puts $out ""
        foreach problem [dict get $result problems] {
            puts $out "* $problem"
        }
    }
}
puts $out ""
puts $out "Check on bad inputs
==================="
puts $out ""
puts $out "In the same session every check is run once more on a wrong input, and it
must fail:"
puts $out ""
dict for {case problems} $bad_checks {
    puts $out "* $case: [expr {[llength $problems] ? "failed ([lindex $problems 0])" : "PASSED, so the check is blind"}]"
}
puts $out ""
puts $out "Result: [expr {[llength $failures] ? "FAIL, [llength $failures] problems" : "every check met"}]."
close $out
file rename -force $report_file.tmp $report_file

foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "acs_report: every check met, report in $report_file"
