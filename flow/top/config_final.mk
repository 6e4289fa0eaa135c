# Final stage settings of the top, read by the final stage only

# Threshold-voltage ECO on the routed database before the final report
# (eco_vt.tcl): LVT cells on paths under the setup margin, and the LVT
# drivers of clock nets over the clock slew bound, become their SLVT twins of
# the same footprint; a swap that takes a path under the hold margin at FF is
# undone. Margins in ps. The clock bound is at SS, for sign-off's 60 ps at TT:
# top-q8's worst clock pin read 75.8 ps at SS and 61.4 ps at TT (ratio 1.23),
# and 70 ps at SS is 57 ps at TT. On top-a17's routed database the stage
# swapped 46 cells and took setup at SS from -13.3 to +6.8 ps, hold at FF
# staying +8.2 ps.
export PRE_FINAL_REPORT_TCL = $(FLOW_TOP)/eco_vt.tcl
export TOP_ECO_SETUP_MARGIN = 10
export TOP_ECO_HOLD_MARGIN = 5
export TOP_ECO_CLOCK_SLEW_SS = 70
# Data nets at SS, 10 ps inside sign-off's 320 ps: the ECO's extraction read
# top-g1's three pins over it exactly as sign-off did (322.7 ps)
export TOP_ECO_DATA_SLEW_SS = 310
