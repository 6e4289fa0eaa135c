# Relay registers into the middle channel, before the chains are stitched
source [file join [file dirname [info script]] relays.tcl]
top_place_relays
top_place_joins

# Flops behind a clock gate beside their gate (gated_sinks.tcl)
source [file join [file dirname [info script]] gated_sinks.tcl]
top_keep_gated_sinks $::env(TOP_GATED_SINK_UM)

# Scan stitch by location: three chains on clk, one on ring_clk
source [file join [file dirname [info script]] .. common scan.tcl]
stitch_scan_chains -chains {
    {scan_in[16] scan_out[16] clk}
    {scan_in[17] scan_out[17] clk}
    {scan_in[18] scan_out[18] clk}
    {scan_in[19] scan_out[19] ring_clk}
}

# Chain output buffers beside their pins
# The stitch puts each chain's output buffer beside the chain's last flop,
# which can lie 350 um from its scan_out pin. The long wire then ends on the
# port, which has no slew limit, so repair_design leaves it (1.3 ns of slew,
# 100 ps of setup lost on the 530 ps output budget). Beside the pin, the long
# wire ends on the buffer's input and is repaired like any other.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach port {scan_out[16] scan_out[17] scan_out[18] scan_out[19]} {
    set bterm [$block findBTerm $port]
    set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {max([$core xMin], min([$pin xMin], [$core xMax] - [[$buffer getMaster] getWidth]))}]
    set y [expr {max([$core yMin], min([$pin yMin], [$core yMax] - [[$buffer getMaster] getHeight]))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# Test control trees
# The stitch edits the netlist through the database, behind the estimator's
# back, and insert_buffer then stops with EST-0104 until the parasitics are
# estimated again.
estimate_parasitics -placement
source [file join [file dirname [info script]] scan_enable.tcl]
top_buffer_test_control scan_en
top_buffer_test_control test_mode

estimate_parasitics -placement
