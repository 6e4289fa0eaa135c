# Threshold-voltage ECO on the routed top (PRE_FINAL_REPORT_TCL)
#
# The last misses after routing are small and lie on paths and nets whose
# cells have a faster twin of the same footprint: ASAP7's LVT and SLVT
# cells share their layout but for the threshold implant, so swapping one
# for the other leaves every pin, wire and via where it was, and needs no
# routing. top-q8 (top-a17) missed setup by 13.3 ps at SS on 8 endpoints of
# the east arm relay's paths, 9 of whose 17 cells are LVT, and the clock slew
# limit by 1.4 ps at TT on one leaf that also drives a 256x64 SRAM's clock pin.
#
# A copy of the database is extracted with the flow's rules in a session of
# its own (the final report's own extraction gave top-q8's setup, -13.3 ps
# and -44.4 ps in all, to the tenth), each corner reads it, and it is timed
# with the sign-off SDC:
#   1. setup, func at SS: every LVT logic cell on a path with setup slack
#      under TOP_ECO_SETUP_MARGIN ps is swapped to SLVT, in rounds, until no
#      such path is left or none of them has an LVT cell left; then, in the
#      same way, the LVT flip-flops that launch those paths (top-a19 kept
#      -2.7 ps on 3 of the east arm relay's paths, whose logic was all SLVT
#      and whose launching flip-flop, u_grid_east/arm_relay, was not);
#   2. clock slew: the LVT driver of each clock net whose sink slew at SS
#      exceeds TOP_ECO_CLOCK_SLEW_SS ps is swapped to SLVT (sign-off's limit
#      is 60 ps at TT; top-q8's worst clock pin read 75.8 ps at SS and
#      61.4 ps at TT);
#   2b. data slew: the LVT driver of each other net with a pin over
#      TOP_ECO_DATA_SLEW_SS ps at SS is swapped to SLVT, a delay cell too,
#      since the slew repair also buffers with them (top-g1: an HB4xp67
#      on the threshold broadcast to tile 2 left two pins 2.7 ps over
#      sign-off's 320 ps);
#   1b. then the capturing flip-flops of the paths still under the margin,
#      for their shorter setup time;
#   3. hold at FF, func and shift: a swapped cell on a path with hold slack
#      under TOP_ECO_HOLD_MARGIN ps, or capturing one, is swapped back.
# Hold buffers (HB*) are swapped only in step 2b; latches and clock gates
# are never swapped.
# Every swap is printed (TOP-ECO lines) with its reason, and the counts at
# the end.

proc top_eco_vt_mode {mode} {
    set ::SIGNOFF_MODE $mode
    set ::clock_tree_built 1
    source $::env(MLSE_SDC_FILE)
    set_propagated_clock [all_clocks]
}

# the SLVT twin's name of an LVT logic cell (or flip-flop, if asked), or ""
# where it must not swap
proc top_eco_vt_twin {ref {registers 0} {delay_cells 0}} {
    if {![regexp {^(.*)_ASAP7_75t_L$} $ref -> base]} {
        return ""
    }
    if {[regexp {^(DFF|SDF)} $base]} {
        if {!$registers} {
            return ""
        }
    } elseif {[regexp {^HB} $base]} {
        if {!$delay_cells} {
            return ""
        }
    } elseif {[regexp {^(DHL|DLL|ICG|ASYNC|TAP|FILL|DECAP)} $base]} {
        return ""
    }
    set twin ${base}_ASAP7_75t_SL
    if {[llength [get_lib_cells -quiet */$twin]] == 0} {
        return ""
    }
    return $twin
}

proc top_eco_vt_replace {inst ref reason} {
    set cell [lindex [get_lib_cells */$ref] 0]
    set name [get_full_name $inst]
    set old [get_property $inst ref_name]
    replace_cell $inst $cell
    puts "TOP-ECO $reason: $name $old -> $ref"
}

# cells of the data paths among the given path ends
proc top_eco_vt_path_cells {paths} {
    set cells {}
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output"} {
                continue
            }
            set inst [get_cells -of_objects $pin]
            if {$inst ne ""} {
                dict set cells [get_full_name $inst] $inst
            }
        }
    }
    return $cells
}

# the flip-flop that captures a path, or "" (a port or another cell)
proc top_eco_vt_capture {path} {
    if {[catch {get_cells -of_objects [get_property $path endpoint]} inst] || [llength $inst] != 1} {
        return ""
    }
    if {![regexp {^(DFF|SDF)} [get_property $inst ref_name]]} {
        return ""
    }
    return $inst
}

# slack of the worst path of a kind (max or min) in the given scene, ps
proc top_eco_vt_worst {kind scene} {
    set worst ""
    foreach path [find_timing_paths -path_delay $kind -group_path_count 1 -endpoint_path_count 1 -scenes $scene] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        return "none"
    }
    return [format %.1f $worst]
}

# The extraction runs in a session of its own on a copy of the database:
# extract_parasitics drops the wires' patches from the database that it
# reads, and top-s9 read the database written after it with 2,040 corner
# spacing violations and a wire missing from the GDS. This session reads
# only the SPEF, so the database that the flow writes keeps its wires.
proc top_eco_vt_read_parasitics {work} {
    write_db $work/eco_vt_in.odb
    set script $work/eco_vt_extract.tcl
    set out [open $script w]
    puts $out "read_db $work/eco_vt_in.odb"
    puts $out "define_process_corner -ext_model_index 0 X"
    puts $out "extract_parasitics -ext_model_file $::env(RCX_RULES)"
    puts $out "write_spef $work/eco_vt.spef"
    puts $out "puts {eco_vt_extract: done}"
    close $out
    exec openroad -exit -no_init -threads 1 $script > $work/eco_vt_extract.log 2>@1
    if {[catch {exec grep -q {^eco_vt_extract: done} $work/eco_vt_extract.log}]} {
        utl::error FLW 1182 "eco_vt: the extraction did not finish, see $work/eco_vt_extract.log"
    }
    file delete $work/eco_vt_in.odb
    foreach corner [sta::scenes] {
        read_spef -corner $corner $work/eco_vt.spef
    }
}

proc top_eco_vt {} {
    set work $::env(RESULTS_DIR)/eco_vt
    file mkdir $work
    top_eco_vt_read_parasitics $work
    set setup_margin $::env(TOP_ECO_SETUP_MARGIN)
    set hold_margin $::env(TOP_ECO_HOLD_MARGIN)
    set clock_slew $::env(TOP_ECO_CLOCK_SLEW_SS)
    set data_slew $::env(TOP_ECO_DATA_SLEW_SS)
    set slow [lindex [sta::scenes] 0]
    set fast [lindex [sta::scenes] end]
    set swapped {}

    top_eco_vt_mode func
    puts "TOP-ECO before: setup [top_eco_vt_worst max $slow] ps at SS, hold [top_eco_vt_worst min $fast] ps at FF"

    # 1. setup, logic first and then the launching flip-flops
    set registers 0
    for {set round 1} {$round <= 6} {incr round} {
        set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max $setup_margin -scenes $slow]
        if {[llength $paths] == 0} {
            break
        }
        set count 0
        dict for {name inst} [top_eco_vt_path_cells $paths] {
            set twin [top_eco_vt_twin [get_property $inst ref_name] $registers]
            if {$twin ne ""} {
                dict set swapped $name [get_property $inst ref_name]
                top_eco_vt_replace $inst $twin "setup round $round"
                incr count
            }
        }
        puts "TOP-ECO setup round $round: [llength $paths] paths under $setup_margin ps, worst\
            [format %.1f [get_property [lindex $paths 0] slack]] ps, $count cells swapped\
            ([expr {$registers ? "flip-flops too" : "logic"}])"
        if {$count == 0} {
            if {$registers} {
                break
            }
            set registers 1
        }
    }

    # 1b. capturing flip-flops of the paths still under the margin: an SLVT
    # flip-flop has the shorter setup time. In top-w7 the east arm relay's
    # path to u_output_buffer/record[11] kept -5.2 ps with its logic and its
    # launching flip-flop already SLVT, its capture clock 88 ps ahead of the
    # launch clock. Step 3 undoes a capture swap that costs hold at its D pin
    # or on the paths that it launches.
    set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $setup_margin -scenes $slow]
    set count 0
    foreach path $paths {
        set inst [top_eco_vt_capture $path]
        if {$inst eq ""} {
            continue
        }
        set name [get_full_name $inst]
        if {[dict exists $swapped $name]} {
            continue
        }
        set twin [top_eco_vt_twin [get_property $inst ref_name] 1]
        if {$twin ne ""} {
            dict set swapped $name [get_property $inst ref_name]
            top_eco_vt_replace $inst $twin "setup, capture"
            incr count
        }
    }
    puts "TOP-ECO setup, capture: [llength $paths] paths under $setup_margin ps, $count capturing flip-flops swapped,\
        worst now [top_eco_vt_worst max $slow] ps"

    # 2. clock slew: the drivers of clock nets with a sink over the limit
    set count 0
    foreach pin [all_registers -clock_pins] {
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew <= $clock_slew} {
            continue
        }
        set net [get_nets -of_objects $pin]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            continue
        }
        set inst [get_cells -of_objects $driver]
        set name [get_full_name $inst]
        if {[dict exists $swapped $name]} {
            continue
        }
        set twin [top_eco_vt_twin [get_property $inst ref_name]]
        if {$twin ne ""} {
            dict set swapped $name [get_property $inst ref_name]
            top_eco_vt_replace $inst $twin "clock slew [format %.1f $slew] ps at [get_full_name $pin]"
            incr count
        }
    }
    puts "TOP-ECO clock slew: $count clock drivers swapped"

    # 2b. data slew: the drivers of the other nets with a pin over the bound
    set count 0
    foreach pin [get_pins -hierarchical -filter "direction == input" *] {
        if {[catch {expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}} slew]} {
            continue
        }
        if {$slew <= $data_slew} {
            continue
        }
        set net [get_nets -of_objects $pin]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            continue
        }
        set inst [get_cells -of_objects $driver]
        set name [get_full_name $inst]
        if {[dict exists $swapped $name]} {
            continue
        }
        set twin [top_eco_vt_twin [get_property $inst ref_name] 0 1]
        if {$twin ne ""} {
            dict set swapped $name [get_property $inst ref_name]
            top_eco_vt_replace $inst $twin "data slew [format %.1f $slew] ps at [get_full_name $pin]"
            incr count
        }
    }
    puts "TOP-ECO data slew: $count drivers swapped"

    # 3. hold, both modes: undo swaps on paths under the hold margin
    set undone 0
    foreach mode {func shift} {
        top_eco_vt_mode $mode
        set paths [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
            -slack_max $hold_margin -scenes $fast]
        set cells [top_eco_vt_path_cells $paths]
        # the capturing flip-flops too, whose hold time the swap changes
        foreach path $paths {
            set inst [top_eco_vt_capture $path]
            if {$inst ne ""} {
                dict set cells [get_full_name $inst] $inst
            }
        }
        dict for {name inst} $cells {
            if {[dict exists $swapped $name]} {
                top_eco_vt_replace $inst [dict get $swapped $name] "hold in $mode, undone"
                dict unset swapped $name
                incr undone
            }
        }
    }

    top_eco_vt_mode func
    puts "TOP-ECO after: [dict size $swapped] cells swapped, $undone undone;\
        setup [top_eco_vt_worst max $slow] ps at SS, hold [top_eco_vt_worst min $fast] ps at FF"
    # sign-off's own slew limit, as a record
    report_check_types -max_slew -violators -digits 1
}

top_eco_vt
