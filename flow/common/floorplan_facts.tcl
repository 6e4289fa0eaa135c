# Writes the facts that flow/check_floorplan.py judges, as JSON
# Usage: FACTS_ODB=... FACTS_OUT=... openroad -exit -no_init floorplan_facts.tcl

source [file join [file dirname [info script]] scan.tcl]

proc json_string {text} {
    return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_box {box} {
    return "\[[$box xMin], [$box yMin], [$box xMax], [$box yMax]\]"
}

proc net_name {iterm} {
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        return null
    }
    return [json_string [[$iterm getNet] getName]]
}

read_db $::env(FACTS_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set out [open $::env(FACTS_OUT) w]

puts $out "\{"
puts $out "\"dbu\": [$tech getDbUnitsPerMicron],"
puts $out "\"die\": [json_box [$block getDieArea]],"
puts $out "\"core\": [json_box [$block getCoreArea]],"

# Ports: pins, layer, net and the cell that drives the net
set entries {}
foreach bterm [$block getBTerms] {
    set pins {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend pins "\{\"layer\": [json_string [[$box getTechLayer] getName]], \"box\": [json_box $box]\}"
        }
    }
    set net [$bterm getNet]
    set driver null
    set driver_input null
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set cell [$iterm getInst]
                set driver [json_string [[$cell getMaster] getName]]
                set input [$cell findITerm A]
                if {$input ne "NULL"} {
                    set driver_input [net_name $input]
                }
            }
        }
    }
    lappend entries "\{\"name\": [json_string [$bterm getName]], \"io\": [json_string [$bterm getIoType]],\
        \"sig\": [json_string [$bterm getSigType]],\
        \"net\": [expr {$net eq "NULL" ? "null" : [json_string [$net getName]]}],\
        \"driver\": $driver, \"driver_input\": $driver_input, \"pins\": \[[join $pins {, }]\]\}"
}
puts $out "\"ports\": \[\n[join $entries ",\n"]\n\],"

# Macros, with their signal pin boxes and halos
set entries {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        lappend pins "\{\"name\": [json_string [[$iterm getMTerm] getName]], \"net\": [net_name $iterm], \"box\": [json_box $box]\}"
    }
    set halo [$inst getHalo]
    set halo_box [expr {$halo eq "NULL" ? "null" : [json_box $halo]}]
    lappend entries "\{\"name\": [json_string [$inst getName]], \"master\": [json_string [$master getName]],\
        \"orient\": [json_string [$inst getOrient]], \"status\": [json_string [$inst getPlacementStatus]],\
        \"box\": [json_box [$inst getBBox]], \"halo\": $halo_box, \"pins\": \[[join $pins {, }]\]\}"
}
puts $out "\"macros\": \[\n[join $entries ",\n"]\n\],"

# Flops: scan flops with their chain nets, plain flops by name
set entries {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(SDFH|DFF)} $master_name]} continue
    set scan [string match SDFH* $master_name]
    lappend entries "\{\"name\": [json_string [$inst getName]], \"master\": [json_string $master_name],\
        \"scan\": [expr {$scan ? "true" : "false"}], \"clock\": [json_string [scan_clock_root $inst]],\
        \"si\": [expr {$scan ? [net_name [$inst findITerm SI]] : "null"}],\
        \"se\": [expr {$scan ? [net_name [$inst findITerm SE]] : "null"}],\
        \"qn\": [net_name [$inst findITerm QN]]\}"
}
puts $out "\"flops\": \[\n[join $entries ",\n"]\n\],"

# Highest layer used by supply wires
set supply_layer 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_layer} {
                    set supply_layer [$layer getRoutingLevel]
                }
            }
        }
    }
}
puts $out "\"supply_top_level\": $supply_layer,"
set levels {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        lappend levels "[json_string [$layer getName]]: [$layer getRoutingLevel]"
    }
}
puts $out "\"layers\": \{[join $levels {, }]\}"
puts $out "\}"
close $out
