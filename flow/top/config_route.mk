# Route stage settings of the top, read by the route stages only

# top-a11's global route was down to 16 overflowing tracks, falling every
# step, when the default 30 extra iterations ran out. The channel between the
# tile rows carries every horizontal wire of the top, and in top-a13 the
# router cleared its last overflow by sending nets under the south tiles and
# back up the gaps, among them the east arm event (549 ps on one buffered
# segment, -536.7 ps after global route). The most critical tenth of the nets
# is routed first, and resistance-aware layer assignment keeps long nets on
# the thick layers. A trial on top-a13's clock tree database gave -8.8 ps
# before repair, where routing the critical nets first alone changed nothing
# (the same 506,573 um and -335.5 ps).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 10 \
    -critical_nets_percentage 10 -resistance_aware -verbose

# Repair runs on a trial route at the end of the clock tree stage
# (trial_route_repair.tcl), since the flow's repair after the route stops in
# its incremental pass after a resistance-aware route (GRT-0183). The flag
# goes in GLOBAL_ROUTE_ARGS, which the trial and the route stage both read.
export ENABLE_RESISTANCE_AWARE = 0
export SKIP_INCREMENTAL_REPAIR = 1
# The flow erases GLOBAL_ROUTE_ARGS in the clock tree stage, so the trial
# reads the same settings under a name of its own.
export TOP_TRIAL_ROUTE_ARGS = $(GLOBAL_ROUTE_ARGS)
# Hold margin of the trial repair (ps). With 15, top-a21 and top-a21n read
# -0.6 and +1.4 ps at FF after routing, on the core reset's east copy and a
# ring register's scan input, which the trial had left at 15 or more.
export ROUTE_HOLD_SLACK_MARGIN = 25
# Margins of the repair on the trial route for what its parasitics miss
# (trial_route_repair.tcl): setup in ps, and hold uncertainty in ps added to
# the ring clock's 400 ps in func
export TOP_TRIAL_SETUP_MARGIN = 90
# Half-drive twins after the trial repair for every cell with positive setup
# slack beyond that margin (half_drive.tcl)
export TOP_HALF_DRIVE_SLACK = 0
export TOP_TRIAL_RING_HOLD_EXTRA = 40
# and slew margin in percent of the limit. On top-s10's extraction, 272 pins
# were over the 256 ps that a 20% margin repairs to, the worst at 379 ps
# (1.48 times it, u_join_0/report_sample[3]/D). With 35%, repair aims at
# 208 ps, and that ratio would give 308 ps against the 320 ps limit.
export TOP_TRIAL_SLEW_MARGIN = 35
# Repeaters along the trial route's detours (detour_buffers.tcl): one every
# TOP_DETOUR_STEP um of routed path on each net whose path to a load is
# TOP_DETOUR_EXTRA um or more longer than the straight distance. On top-a15's
# route and top-s7's extraction, 578 of them on 180 nets took setup from
# -24.6 to +8.9 ps and the pins over the slew limit from 232 to 66, before
# any repair.
export TOP_DETOUR_CELL = BUFx4f_ASAP7_75t_L
export TOP_DETOUR_STEP = 80
export TOP_DETOUR_EXTRA = 50
# The route stage's own capacity derate (pre_global_route.tcl), which the
# trial applies too, on the signal layers
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_TOP)/pre_global_route.tcl
export TOP_ROUTE_LAYERS = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)

# The last routing violations: the nets named in the route stage's report
# are rerouted before fill (route_fix.tcl). In top-a15 detailed routing left
# one M4 spacing violation at u_tile_6's edge; rerouting its net at 4 threads
# took 35 minutes and left none.
export PRE_FILLCELL_TCL = $(FLOW_TOP)/route_fix.tcl
export TOP_FIX_THREADS = 4

# The flow's only ECO on the routed top is the threshold-voltage swap in the
# final stage (eco_vt.tcl). A cell-adding hold and setup ECO was tried on
# top-a12 and top-a13 and taken out, because the databases it wrote failed
# the rule check (run record Top clock tree and routing).
