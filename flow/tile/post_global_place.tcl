# Scan stitch by location, two chains on clk
source [file join [file dirname [info script]] .. common scan.tcl]
stitch_scan_chains -chains {
    {scan_in[0] scan_out[0] clk}
    {scan_in[1] scan_out[1] clk}
}
estimate_parasitics -placement
global_connect
