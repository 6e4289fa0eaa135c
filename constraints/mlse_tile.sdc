# mlse_tile timing constraints, in ps and fF

# Mode
# SIGNOFF_MODE is func or shift. The flow leaves it unset and then times the
# functional clocks with scan_en and test_mode free, so that the shift paths
# get hold repair as well.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {func shift flow}} {
    error "mlse_tile.sdc: unknown SIGNOFF_MODE '$mode'"
}

source /opt/signoff/sdc.tcl

# Clock clk
set clk_period 1054
if {$mode eq "shift"} {
    set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# Test controls
if {$mode eq "func"} {
    # Functional mode holds both test controls low: scan flops take D and every
    # clock gate follows its own enable.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
    # Shift mode holds both test controls high: scan flops take SI and every
    # clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# Port environment
set data_inputs [get_ports {feed_* tbl_* rst_n scan_in[*]}]
set test_controls [get_ports {scan_en test_mode}]
set data_outputs [get_ports {dec_* scan_out[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $test_controls
set_load 10 $data_outputs

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Tile edge budget
# The tile keeps 300 ps from an input pin to its first register and from its
# last register to an output pin, counted from the mean clock arrival.
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 754 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 754 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# Test control budget
# scan_en and test_mode change only between shift and capture, at the 10 ns
# shift clock. The flow times them at the functional clock, so there they get
# the whole cycle for their buffer trees.
set test_delay 754
if {$mode eq "flow"} {
    set test_delay 0
}
set_input_delay {*}$outside -max $test_delay $test_controls
set_input_delay {*}$outside -min 0 $test_controls
