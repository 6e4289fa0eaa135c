# Hand-off manifest: every file with its size and source, after the checks
# Usage: tclsh manifest.tcl HANDOFF_DIR TILE_RESULTS TILE_SIGNOFF [TOP_RESULTS TOP_SIGNOFF]

package require json

lassign $argv handoff tile_results tile_signoff top_results top_signoff
set levels [list mlse_tile $tile_results $tile_signoff]
if {$top_results ne ""} {
    lappend levels mlse_top $top_results $top_signoff
}
set corners {slow SS typical TT fast FF}
set problems {}

proc sha256 {file} { lindex [exec sha256sum $file] 0 }

proc signoff_inputs {run} {
    set file $run/report.json
    if {![file exists $file]} {
        return -code error "no report.json in sign-off run $run"
    }
    set in [open $file]
    set report [json::json2dict [read $in]]
    close $in
    return $report
}

# Files of a level and where each comes from
proc level_files {design results signoff corners} {
    set views [expr {$design eq "mlse_tile" ? "flow/top/tile_views.tcl" : "flow/handoff/top_views.tcl"}]
    set files [list $design.gds "copy of $results/6_final.gds"]
    if {$design eq "mlse_tile"} {
        lappend files $design.lef "write_abstract_lef -bloat_occupied_layers from $results/6_final.odb, in the slow session of $views"
    } else {
        lappend files $design.lef "write_abstract_lef -bloat_occupied_layers from $results/6_final.odb, by flow/handoff/netlists.tcl"
    }
    dict for {corner process} $corners {
        lappend files ${design}_$corner.lib \
            "$process view by $views from $results/6_final.odb, extracted in its own session, 60 ps data and 40 ps clock slew"
    }
    lappend files $design.v "write_verilog from $results/6_final.odb without supply-only cells, by flow/handoff/netlists.tcl"
    lappend files $design.pg.v "write_verilog -include_pwr_gnd from $results/6_final.odb, every instance, by flow/handoff/netlists.tcl"
    foreach process {SS TT FF} {
        lappend files ${design}_$process.spef "copy of $signoff/parasitics/$process.spef"
    }
    foreach mode {func shift} {
        lappend files ${design}_$mode.sdc "copy of $signoff/timing/$mode/SS/effective.sdc"
    }
    return $files
}

# Files present and not empty
set rows {}
foreach {design results signoff} $levels {
    foreach {name source} [level_files $design $results $signoff $corners] {
        set path $handoff/$design/$name
        if {![file exists $path]} {
            lappend problems "$design/$name is missing"
            continue
        }
        if {[file size $path] == 0} {
            lappend problems "$design/$name is empty"
            continue
        }
        lappend rows [list $design/$name [file size $path] $source]
    }
    foreach path [glob -nocomplain -directory $handoff/$design *] {
        if {[file tail $path] ni [dict keys [level_files $design $results $signoff $corners]]} {
            lappend problems "$design/[file tail $path] is no hand-off file"
        }
    }
}

# The layout that sign-off read
# A sign-off run keeps the SHA-256 of each file it read, so its SDC and SPEF
# belong to this layout only where the hashes of 6_final.odb and 6_final.gds
# are among them.
set notes {}
set hashes {}
foreach {design results signoff} $levels {
    if {[catch {signoff_inputs $signoff} report]} {
        lappend problems $report
        continue
    }
    if {[dict get $report top] ne $design} {
        lappend problems "sign-off run $signoff is of [dict get $report top], not $design"
        continue
    }
    set read [dict values [dict get $report inputs]]
    foreach kind {odb gds} {
        set file $results/6_final.$kind
        if {![file exists $file]} {
            lappend problems "$file is missing"
            continue
        }
        set hash [sha256 $file]
        dict set hashes $design $kind $hash
        if {$hash ni $read} {
            lappend problems "sign-off run $signoff did not read this $file (sha256 [string range $hash 0 15])"
        }
    }
    set spefs [lsort -unique [lmap process {SS TT FF} {
        if {![file exists $handoff/$design/${design}_$process.spef]} continue
        sha256 $handoff/$design/${design}_$process.spef
    }]]
    lappend notes "$design: sign-off run $signoff ([dict get $report verdict]) read this 6_final.odb and 6_final.gds;\
        its SPEF is [expr {[llength $spefs] == 1 ? "one extraction, the same at SS, TT and FF" : "different at each corner"}]"
}

# The tile inside the top
# The top's GDS holds the tile that its sign-off merged, and its sign-off
# timed the tile with a set of views. Both must be the tile handed off.
if {$top_results ne "" && [dict exists $hashes mlse_tile gds] && ![catch {signoff_inputs $top_signoff} report]} {
    set read [dict values [dict get $report inputs]]
    set tile_files [list $tile_results/6_final.gds [dict get $hashes mlse_tile gds]]
    foreach name [concat mlse_tile.lef [lmap corner [dict keys $corners] { string cat mlse_tile_ $corner .lib }]] {
        if {[file exists $handoff/mlse_tile/$name]} {
            lappend tile_files $handoff/mlse_tile/$name [sha256 $handoff/mlse_tile/$name]
        }
    }
    set other {}
    dict for {file hash} $tile_files {
        if {$hash ni $read} {
            lappend other [file tail $file]
        }
    }
    if {[llength $other]} {
        lappend problems "sign-off run $top_signoff of the top read another tile than the one handed off ([join $other {, }] differ)"
    } else {
        lappend notes "mlse_top: its sign-off run read the handed-off tile's GDS, LEF and three views"
    }
}

if {[llength $problems]} {
    file delete $handoff/manifest.txt
    foreach problem $problems {
        puts stderr "handoff: $problem"
    }
    exit 1
}

set out [open $handoff/manifest.txt w]
puts $out "# Biskra-MLSE hand-off views, written by flow/handoff.mk"
foreach note $notes {
    puts $out "# $note"
}
puts $out "# file\tbytes\tsource"
foreach row $rows {
    puts $out [join $row \t]
}
close $out
puts "handoff: [llength $rows] files listed in $handoff/manifest.txt"
