# Netlists of one level, with and without supply pins, the top's abstract, and
# a check that the handed-off SPEF covers the netlist

set out $::env(NETLIST_DIR)
set design $::env(NETLIST_DESIGN)
set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_SS_*.lib*]] {
    read_liberty $lib
}
foreach lib $::env(NETLIST_MACRO_LIBS) {
    read_liberty $lib
}
read_db $::env(NETLIST_ODB)
set block [ord::get_db_block]
if {[$block getName] ne $design} {
    utl::error FLW 1210 "[file tail $::env(NETLIST_ODB)] holds [$block getName], not $design"
}

# Fill, taps and decaps have supply pins only. The plain netlist leaves them
# out, as the flow's own does, and the LVS netlist keeps every instance of the
# layout.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out/$design.v
write_verilog -include_pwr_gnd $out/$design.pg.v
utl::info FLW 1211 "$design netlists: [llength [$block getInsts]] instances, [llength $physical] supply-only masters left out of $design.v"

if {[info exists ::env(NETLIST_LEF)] && $::env(NETLIST_LEF)} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
}

# SPEF names
# Sign-off extracts from its own export of the layout, so its net names must
# be checked against this database. The kit has one set of extraction rules,
# so the corners' files must be one extraction, and the first stands for all.
# A driver may stay unannotated only where its net has no wire or no load.
set spefs $::env(NETLIST_SPEFS)
set contents [lsort -unique [lmap spef $spefs { lindex [exec sha256sum $spef] 0 }]]
if {[llength $contents] != 1} {
    utl::error FLW 1216 "The corners' SPEF files differ: $spefs"
}
set spef [lindex $spefs 0]
read_spef $spef
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    utl::error FLW 1212 "Cannot read report_parasitic_annotation"
}
set listed 0
set missing {}
set section ""
foreach line [split $text \n] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partly]} {
        set section [expr {$partly eq "" ? "none" : "part"}]
        continue
    }
    set name [string trim $line]
    if {$name eq "" || $section eq "part"} continue
    if {$section eq ""} {
        utl::error FLW 1213 "Unparsed line in report_parasitic_annotation: '$line'"
    }
    incr listed
    if {[llength [get_ports -quiet $name]]} {
        set net [[$block findBTerm $name] getNet]
    } else {
        set net [[sta::sta_to_db_pin [get_pins $name]] getNet]
    }
    if {$net eq "NULL" || [$net getWire] eq "NULL"
        || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    lappend missing $name
}
if {$listed != $unannotated || $partial != 0 || [llength $missing]} {
    utl::error FLW 1214 "[file tail $spef] leaves [llength $missing] routed nets without parasitics (first: [lindex $missing 0]), $partial partly annotated, $listed of $unannotated unannotated drivers read"
}
utl::info FLW 1215 "[file tail $spef] (the same file at [llength $spefs] corners): every routed net annotated, $unannotated drivers on nets without wire or load"
puts "netlists: done"
