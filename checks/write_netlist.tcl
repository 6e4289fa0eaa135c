# Verilog netlist of a database, without the physical-only cells
read_db $::env(NETLIST_ODB)

set physical {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$cell getName]]} {
            lappend physical [$cell getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(NETLIST_V)
