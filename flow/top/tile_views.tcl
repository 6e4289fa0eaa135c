# Abstract LEF and one corner's Liberty of the placed tile
#
# Run once per corner, each in a fresh session: with several corners loaded,
# write_timing_model gives every view the slow clock-to-output, which hides
# hold misses at the top.

set corner $::env(TILE_CORNER)
set out $::env(TILE_VIEWS)
set platform $::env(FLOW_HOME)/platforms/asap7

set process [dict get {slow SS typical TT fast FF} $corner]

# Tile database and this corner's cells
read_db $::env(TILE_ODB)
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_${process}_*.lib*]] {
    read_liberty $lib
}
source $platform/setRC.tcl

# The tile's SDC without set_driving_cell: write_timing_model would count the
# clock port's driver into every arc (about 25 ps), which flatters hold at the top.
set sdc_in [open $::env(TILE_SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set sdc_file $out/mlse_tile_views.sdc
set sdc_out [open $sdc_file w]
foreach line [split $sdc_text \n] {
    if {[regexp {^\s*set_driving_cell} $line]} continue
    puts $sdc_out $line
}
close $sdc_out
read_sdc $sdc_file

estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name mlse_tile_$corner $out/mlse_tile_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/mlse_tile.lef
}
