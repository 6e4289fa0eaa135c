# Scan flop swap
source [file join [file dirname [info script]] .. common scan.tcl]
swap_scan_flops -enable scan_en
