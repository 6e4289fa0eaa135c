# Port budgets against the built tree, then setup and hold repair
# ORFS has dropped SDC_FILE by this stage, so the constraints come from our
# own MLSE_SDC_FILE.
set ::clock_tree_built 1
source $::env(MLSE_SDC_FILE)
estimate_parasitics -placement

# Gated trees up to the ungated registers' latency (flow/tile/gated_trees.tcl)
if {[info exists ::env(MLSE_GATED_TREES_TCL)]} {
    source $::env(MLSE_GATED_TREES_TCL)
    tile_balance_gates $::env(MLSE_GATE_DELAY_CELL) $::env(MLSE_GATE_TOLERANCE)
    estimate_parasitics -placement
}

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
