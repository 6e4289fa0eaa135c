# Power of a flow stage's database at TT on the workload's activity
#
# Usage (from the project root):
#   STAGE_ODB=build/flow/tile/results/asap7/mlse_tile/base/4_cts.odb \
#   STAGE_ACTIVITY=build/signoff/mlse_tile/activity/activity.tcl \
#   [STAGE_SPEF=...TT.spef] [STAGE_SDC=constraints/mlse_tile.sdc] \
#   openroad -exit -no_init -threads 4 measure/stage_power.tcl
#
# The activity is the per-pin annotation that a sign-off run's workload
# simulation wrote (activity/activity.tcl of that run): it is sourced as it
# is, and it annotates every pin whose name it knows. Pins of cells that the
# stage does not share with that run's netlist (new buffers, renamed cells)
# keep OpenSTA's propagated activity; their count is printed, so that a
# reader knows how much of the figure is estimated. The activity belongs to
# the netlist that was simulated: a change of the RTL's clock gating or
# enables shows only in a sign-off run of the new netlist, not here.
# Without STAGE_SPEF the wires are estimated from placement, with the flow's
# wire settings.

set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_TT_*.lib*]] {
    read_liberty $lib
}
foreach name {fakeram_256x64 fakeram7_256x32 fakeram7_64x28} {
    read_liberty $platform/lib/NLDM/$name.lib
}
if {[info exists ::env(STAGE_TILE_LIB)]} {
    read_liberty $::env(STAGE_TILE_LIB)
}
read_db $::env(STAGE_ODB)
if {![info exists ::env(STAGE_SDC)]} {
    set ::env(STAGE_SDC) constraints/[[ord::get_db_block] getName].sdc
}
set ::clock_tree_built 1
source $::env(STAGE_SDC)
if {[info exists ::env(STAGE_SPEF)]} {
    read_spef $::env(STAGE_SPEF)
    set wires "extracted ([file tail $::env(STAGE_SPEF)])"
} else {
    source [file join [file dirname [info script]] .. flow common set_rc.tcl]
    estimate_parasitics -placement
    set wires "estimated from placement"
}
if {![file readable $::env(STAGE_ACTIVITY)]} {
    utl::error FLW 1210 "No activity file $::env(STAGE_ACTIVITY)"
}
namespace eval ::so {}
source $::env(STAGE_ACTIVITY)

# Pins annotated from the file, against all signal pins of cells with a view
set annotated 0
set total 0
foreach pin [get_pins -hierarchical *] {
    if {[$pin is_pwr_gnd]} continue
    set inst [$pin instance]
    if {[$inst liberty_cell] eq "NULL"} continue
    incr total
    if {[lindex [get_property $pin activity] 2] eq "user"} {
        incr annotated
    }
}
if {$total == 0} {
    utl::error FLW 1211 "No pins in [file tail $::env(STAGE_ODB)]"
}

# Power by role
set roles {}
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    set name [get_full_name $inst]
    set leaf [lindex [split $name /] end]
    if {[regexp {^(SDF|DFF)} $cell]} {
        set role flops
    } elseif {[regexp {^ICG} $cell]} {
        set role clock_gates
    } elseif {[regexp {^(clkbuf|clkload|clk_)} $leaf]} {
        set role clock_tree
    } elseif {[regexp {^fakeram} $cell]} {
        set role srams
    } elseif {[regexp {^hold} $leaf]} {
        set role hold_buffers
    } else {
        set role logic
    }
    set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    if {![dict exists $roles $role]} {
        dict set roles $role 0.0
    }
    dict set roles $role [expr {[dict get $roles $role] + $power}]
}

puts "Stage power at TT: [file tail $::env(STAGE_ODB)], wires $wires"
puts [format "activity from %s: %d of %d pins annotated (%.1f%%)" $::env(STAGE_ACTIVITY) \
    $annotated $total [expr {100.0 * $annotated / $total}]]
set sum 0.0
foreach role [lsort [dict keys $roles]] {
    set value [dict get $roles $role]
    set sum [expr {$sum + $value}]
    puts [format "  %-14s %8.3f mW" $role [expr {$value * 1e3}]]
}
puts [format "  %-14s %8.3f mW" total [expr {$sum * 1e3}]]
report_power
