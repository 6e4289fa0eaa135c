# Top supply grid: M1/M2 rails, M5/M6 straps over the logic, M7 over
# everything, and an M8/M9 mesh with the block's pins on M9

# Supply connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0

# M7 pairs in the column channels
# The 10.8 um pitch runs from the core's edge, so where the tile columns
# fall with the tile's size decides whether a channel gets an M7 pair. With
# the 103.68 um tile (top-f1) the VDD straps beside the channel between
# tiles 5 and 6 fell on the tiles' edges, the channel's M6 straps met them
# over 16 nm (PDN-0110), and the channel's cells saw 4.4% of drop on VDD.
# Each column channel therefore gets a pair of its own, centred in it.
set block [ord::get_db_block]
set columns {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mlse_tile" || [$inst getOrient] ne "R0"} continue
    set box [$inst getBBox]
    lappend columns [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
}
set columns [lsort -real -index 0 $columns]
if {[llength $columns] < 2} {
    utl::error FLW 944 "Found [llength $columns] tile columns for the channel straps"
}
set core_x [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set centres {}
foreach west [lrange $columns 0 end-1] east [lrange $columns 1 end] {
    lappend centres [expr {([lindex $west 1] + [lindex $east 0]) / 2.0}]
}
set channel_pitch [expr {[lindex $centres 1] - [lindex $centres 0]}]
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch $channel_pitch \
    -offset [expr {[lindex $centres 0] - 0.544 - $core_x}] -number_of_straps [llength $centres]
utl::info FLW 945 [format "M7 pairs in %d column channels, centred at %s um" [llength $centres] \
    [join [lmap centre $centres {format %.3f $centre}] ", "]]
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0

# Vias
# The default V6 and V8 arrays stand too close for the kit's deck (V6 needs
# 45 nm between cuts), so both get a wider cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Tiles: top M7 straps onto the tile's M6 straps
define_pdn_grid -name tiles -voltage_domains CORE -macro -cells mlse_tile
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMs: a grid for each master, sized from its current
# An SRAM draws its supply through M4 bars across its full width, so M5
# straps cross the bars and M6 straps gather the M5 straps to the top's M7.
# The power is the Liberty's at 948.66 MHz (1.345 pJ a clock edge, 2.69 pJ a
# cycle, with the pins' share about 2.7 mW), or the drop analysis' own figure
# where that is higher, and the current is that power at 0.7 V. Each rail gets
# an M6 strap for every 1 mA, at least three, and never fewer than the 5.4 um
# pitch of the top's M6 gives:
#
#   master           size (um)      power    current  M6 straps a rail
#   fakeram_256x64   16.72 x 42.0   3.0 mW   4.3 mA   8 (pitch 5.4)
#   fakeram7_256x32   8.36 x 42.0   2.7 mW   3.9 mA   8 (pitch 5.4)
#   fakeram7_64x28   14.63 x 6.0    2.7 mW   3.9 mA   4 (pitch 1.472)
#
# At the top's 5.4 um pitch the 64x28 got a single M6 strap a rail, and
# sign-off run top-s2 read 3.67% of drop at it.
set sram_power_mw {fakeram_256x64 3.0 fakeram7_256x32 2.7 fakeram7_64x28 2.7}
set m6_pair [expr {0.288 + 0.096 + 0.288}]
foreach {master power} $sram_power_mw {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        utl::error FLW 942 "No master $master for its supply grid"
    }
    set height [ord::dbu_to_microns [$cell getHeight]]
    set current [expr {$power / 0.7}]
    set straps [expr {max(3, int(ceil($current)))}]
    set pitch [expr {min(5.4, floor($height / $straps / 0.064) * 0.064)}]
    set offset [expr {round(($pitch - $m6_pair) / 2 * 1000) / 1000.0}]
    utl::info FLW 943 [format "%s: %.1f mA, M6 pitch %.3f um, %d straps a rail" $master $current $pitch \
        [expr {int(floor(($height - $offset - $m6_pair) / $pitch)) + 1}]]

    define_pdn_grid -name $master -voltage_domains CORE -macro -cells $master -halo {1.08 1.08 1.08 1.08}
    add_pdn_stripe -grid $master -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
    add_pdn_stripe -grid $master -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset $offset
    add_pdn_connect -grid $master -layers {M4 M5}
    add_pdn_connect -grid $master -layers {M5 M6}
    add_pdn_connect -grid $master -layers {M6 M7} -cut_pitch {0.078 0.078}
}
