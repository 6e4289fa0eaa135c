# SRAM and tile clock pins off the clock net
source [file join [file dirname [info script]] clock_sinks.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
top_detach_sram_clocks
top_detach_tile_clocks
