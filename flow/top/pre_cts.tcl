# SRAM clock pins off the clock net
source [file join [file dirname [info script]] clock_sinks.tcl]
top_detach_sram_clocks
