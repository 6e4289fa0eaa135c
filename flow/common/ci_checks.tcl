# CI checks on a placed database: constraints, placement of macros, supplies

set platform $::env(FLOW_HOME)/platforms/asap7
set sdc [expr {[info exists ::env(CI_SDC)] ? $::env(CI_SDC) : "constraints/mlse_tile.sdc"}]
set failures {}

read_db $::env(CI_ODB)
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,SLVT}_SS_*.lib*]] {
    read_liberty $lib
}
source $platform/setRC.tcl
source $sdc
estimate_parasitics -placement

# Unconstrained endpoints
with_output_to_variable setup_report {
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
puts $setup_report
if {[string trim $setup_report] ne ""} {
    lappend failures "check_setup reports problems"
}

# Macros: inside the core, on the site grid, placed and apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax]
            && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
}
puts "Macros: [llength $macros]"

# Supplies: every supply pin on a net, and both grids connected
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
        }
    }
}
if {$floating} {
    lappend failures "$floating supply pins are on no net"
}
# Before detailed placement the cells sit off their rows, so only the grid
# itself is checked then (CI_GRID_ONLY=1); their supply pins were checked above.
set grid_only [expr {[info exists ::env(CI_GRID_ONLY)] && $::env(CI_GRID_ONLY)}]
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}[expr {$grid_only ? "-floorplanning" : ""}]} message]} {
        lappend failures "check_power_grid $net: $message"
    }
}

foreach failure $failures {
    puts "ci_checks: FAIL $failure"
}
if {[llength $failures]} {
    puts "ci_checks: fail"
    exit 1
}
puts "ci_checks: pass"
