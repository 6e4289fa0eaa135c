# Netlist and placement-estimated parasitics of one level, from its database

set platform $::env(FLOW_HOME)/platforms/asap7
read_db $::env(MEASURE_ODB)
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_SS_nldm_2*.lib*]] {
    if {[string match *SIMPLE_*_250407* $lib]} continue
    read_liberty $lib
}
foreach name {fakeram_256x64 fakeram7_256x32 fakeram7_64x28} {
    read_liberty $platform/lib/NLDM/$name.lib
}
if {[info exists ::env(MEASURE_BLOCK_LIB)]} {
    read_liberty $::env(MEASURE_BLOCK_LIB)
}
source $::env(MEASURE_RC)

# Physical-only cells have no Liberty view, so they stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}
            || [regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(MEASURE_NETLIST)

estimate_parasitics -placement -spef_file $::env(MEASURE_SPEF)
puts "measure: wrote $::env(MEASURE_NETLIST) and $::env(MEASURE_SPEF)"
