source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] clock_sinks.tcl]
top_leaf_stray_flops BUFx12_ASAP7_75t_L

# SRAM clock pins onto the register tree
top_attach_sram_clocks

# Repair runs against the sign-off modes themselves, func first. A mode is
# switched by sourcing the SDC again with ::SIGNOFF_MODE set: create_clock
# redefines each clock in place, and the case analysis, uncertainties, port
# delays and path bounds are each replaced, so the result matches a fresh
# read of that mode. ORFS has dropped SDC_FILE by this stage, so the
# constraints come from our own MLSE_SDC_FILE.
proc top_constraint_mode {mode} {
    set ::SIGNOFF_MODE $mode
    source $::env(MLSE_SDC_FILE)
}

set ::clock_tree_built 1
top_constraint_mode func
estimate_parasitics -placement

# Early leaves up to the flops' mean, then the tiles' trunk
top_balance_leaves BUFx4_ASAP7_75t_L 20.0 BUFx12_ASAP7_75t_L
top_build_tile_trunk BUFx12_ASAP7_75t_L BUFx4_ASAP7_75t_L
estimate_parasitics -placement

puts "Before repair, func:"
report_worst_slack -max
report_worst_slack -min

# Setup and hold repair in func
# The ring clock's 400 ps of hold uncertainty asks for that much delay on
# every path between ring registers, scan inputs included, since the timer
# checks SI with scan_en held low. The kit's hold buffers (HB4xp67 gives
# 29 ps at FF, BUFx2 11 ps) fall under the *xp* dont-use pattern, and with
# BUFx2 alone repair stopped at the buffer limit (RSZ-0060, 3,411 buffers),
# so they are freed here and the limit is raised.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper -max_buffer_percent 40

# A second hold pass, since the first can stop short of some endpoints
# (RSZ-0064, once at -280 ps on a ring scan input).
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 40 -verbose

# Hold repair in shift
# Shift holds both test controls high and clocks both domains at 10 ns. Only
# its hold is repaired here. Its setup is reported after legalization, since
# the ring outputs carry their func hold padding into a shift budget of
# about 1.97 ns (10 ns less 8 ns outside and 30 ps of setup uncertainty).
top_constraint_mode shift
estimate_parasitics -placement
puts "Before repair, shift:"
report_worst_slack -max
report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 40 -verbose

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
puts "After legalization, shift:"
report_worst_slack -max
report_worst_slack -min

# Copied cells and nets without a module path get names that the
# parasitics' readers find (clone_names.tcl)
source [file join [file dirname [info script]] clone_names.tcl]
top_flatten_copied_names

# Repair on a trial global route (trial_route_repair.tcl)
source [file join [file dirname [info script]] trial_route_repair.tcl]
top_route_trial_and_repair

# Back to func for the rest of the flow
top_constraint_mode func
unset ::SIGNOFF_MODE
puts "After repair, func:"
report_worst_slack -max
report_worst_slack -min
