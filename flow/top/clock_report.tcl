# Clock latency of clk at the top's flops, the SRAMs and the tiles, one corner
# Usage: CLOCK_ODB=... CLOCK_CORNER=slow|typical|fast TILE_VIEWS=... openroad -exit -no_init clock_report.tcl

set corner $::env(CLOCK_CORNER)
set process [dict get {slow SS typical TT fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7

read_db $::env(CLOCK_ODB)
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_${process}_*.lib*]] {
    read_liberty $lib
}
foreach name {fakeram_256x64 fakeram7_256x32 fakeram7_64x28} {
    read_liberty $platform/lib/NLDM/$name.lib
}
read_liberty $::env(TILE_VIEWS)/mlse_tile_$corner.lib
set ::env(PLATFORM_DIR) $platform
source [file join [file dirname [info script]] set_rc.tcl]

set ::clock_tree_built 1
source $::env(PWD)/constraints/mlse_top.sdc
if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
} else {
    estimate_parasitics -placement
}
report_worst_slack -max

# Latency of a rising clk edge at a pin, early and late, in ps
proc rise_latency {pin} {
    set vertex [lindex [$pin vertices] 0]
    set found {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {\mclk \^ \(clock prop\)} [$path tag]]} {
                dict lappend found $side [sta::time_sta_ui [$path arrival]]
            }
        }
        $paths finish
    }
    if {![dict exists $found min] || ![dict exists $found max]} {
        return {}
    }
    return [list [tcl::mathfunc::min {*}[dict get $found min]] [tcl::mathfunc::max {*}[dict get $found max]]]
}

# Sinks of clk by kind
set groups {flops {} srams {} tiles {}}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match fakeram* $master]} {
        dict lappend groups srams [get_pins [$inst getName]/clk]
    } elseif {$master eq "mlse_tile"} {
        dict lappend groups tiles [get_pins [$inst getName]/clk]
    }
}
foreach pin [all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] eq "mlse_tile"} continue
    if {[string match fakeram* [[[$pin instance] cell] name]]} continue
    dict lappend groups flops $pin
}

puts "clock latency of clk, $corner corner, ps (early min, late max, mean of early and late)"
dict for {kind pins} $groups {
    set early {}
    set late {}
    set missing 0
    foreach pin $pins {
        set latency [rise_latency $pin]
        if {$latency eq ""} {
            incr missing
            continue
        }
        lappend early [lindex $latency 0]
        lappend late [lindex $latency 1]
        if {$kind ne "flops"} {
            puts [format "  %-44s %7.1f %7.1f" [get_full_name $pin] {*}$latency]
        }
    }
    if {![llength $early]} {
        puts "  $kind: no pin on clk"
        continue
    }
    set mean [expr {([tcl::mathfunc::min {*}$early] + [tcl::mathfunc::max {*}$late]) / 2.0}]
    puts [format "  %-6s %5d pins  early %7.1f  late %7.1f  mean %7.1f  (%d pins not on clk)" $kind [llength $early] \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] $mean $missing]
}
report_clock_latency -clock clk
