# SRAM clock pins onto the register tree
source [file join [file dirname [info script]] clock_sinks.tcl]
top_attach_sram_clocks

# Port budgets against the built tree
# ORFS has dropped SDC_FILE by this stage, so the constraints come from our
# own MLSE_SDC_FILE.
set ::clock_tree_built 1
source $::env(MLSE_SDC_FILE)
estimate_parasitics -placement
puts "Before repair:"
report_worst_slack -max
report_worst_slack -min

# Setup and hold repair
# The ring clock's 400 ps of hold uncertainty asks for that much delay on
# every path between ring registers, about 300 endpoints. The kit's hold
# buffers (HB4xp67 gives 29 ps at FF, BUFx2 11 ps) fall under the *xp*
# dont-use pattern, and with BUFx2 alone repair stopped at the buffer limit
# (RSZ-0060, 3,411 buffers), so they are freed here and the limit is raised.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper -max_buffer_percent 40

# A second hold pass: the first stopped at -280 ps on a ring scan input
# (RSZ-0064), and a hold-only pass on its result repaired every endpoint.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent 40 -verbose
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
puts "After repair:"
report_worst_slack -max
report_worst_slack -min
