# mlse_top timing constraints, in ps and fF

# Mode
# SIGNOFF_MODE is func or shift, and func when unset. The flow repairs in func
# and switches to shift after the clock tree for a hold pass of its own.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "mlse_top.sdc: unknown SIGNOFF_MODE '$mode'"
}

source /opt/signoff/sdc.tcl

# Clocks
set clk_period 1054
set ring_period 20000
if {$mode eq "shift"} {
    set clk_period 10000
    set ring_period 10000
}

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The ring clock comes from another block in func, hence its 400 ps each way.
# In shift the tester drives both clocks, with the core clock's margins.
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
if {$mode eq "shift"} {
    set_clock_uncertainty -setup 30 [get_clocks ring_clk]
    set_clock_uncertainty -hold 8 [get_clocks ring_clk]
} else {
    set_clock_uncertainty -setup 400 [get_clocks ring_clk]
    set_clock_uncertainty -hold 400 [get_clocks ring_clk]
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk ring_clk}]
}

# Test controls
if {$mode eq "func"} {
    # Functional mode holds both test controls low: scan flops take D and every
    # clock gate follows its own enable.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} else {
    # Shift mode holds both test controls high: scan flops take SI and every
    # clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# Port groups
# Chains 0 to 18 are clocked by clk, chain 19 by ring_clk.
set core_inputs [get_ports {sample_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18]}]
set core_outputs [get_ports {decision_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18]}]
set ring_inputs [get_ports {ring_in_* scan_in[19]}]
set ring_outputs [get_ports {ring_out_* scan_out[19]}]
set test_controls [get_ports {scan_en test_mode}]

# Port environment
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk ring_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 10 [all_outputs]
set_load 20 [get_ports decision_*]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAMs have a typical timing view only, so they get 10% each way
set sram_cells [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_256x32 */fakeram7_64x28}]
if {[llength $sram_cells] > 0} {
  set_timing_derate -early -cell_delay 0.90 $sram_cells
  set_timing_derate -late -cell_delay 1.10 $sram_cells
}

# The tile's view carries the middle of its early and late clock-to-output
# delays. The late derate covers the late ones and the early derate the
# early ones, each with the on-chip variation inside the tile; the view
# writer stops when they need more (late 1.05 times the late end over the
# middle, early 0.95 times the early end over it).
set tile_cells [get_lib_cells -quiet */mlse_tile]
if {[llength $tile_cells] > 0} {
  set_timing_derate -late -cell_delay 1.10 $tile_cells
  set_timing_derate -early -cell_delay 0.905 $tile_cells
}

# Core interface
set core_clock [at_mean_arrival clk]
set_input_delay {*}$core_clock -max 420 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max 530 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# Test control budget
# scan_en and test_mode change only between shift and capture, at the 10 ns
# shift clock. Their paths into the ring domain are crossings and take the
# bound below.
set_input_delay {*}$core_clock -max 420 $test_controls
set_input_delay {*}$core_clock -min 0 $test_controls

# Ring interface
set ring_clock [at_mean_arrival ring_clk]
set_input_delay {*}$ring_clock -max 8000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 8000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# Asynchronous resets
set_input_delay {*}$core_clock -max 0 [get_ports rst_n]
set_input_delay {*}$core_clock -min 0 [get_ports rst_n]
set_input_delay {*}$ring_clock -max 8000 [get_ports ring_rst_n]
set_input_delay {*}$ring_clock -min 0 [get_ports ring_rst_n]

# rst_n is asserted asynchronously and released through the core's two-flop
# synchronizer, so in functional mode only the wire from the port to that
# synchronizer is bounded (one clk period) and it has no hold check. With
# test_mode high the synchronizer is bypassed and rst_n resets every core
# register straight from the pin, between patterns, so shift mode bounds it by
# the 10 ns shift period instead.
set reset_bound 1054
if {$mode eq "shift"} {
    set reset_bound 10000
}
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n works the same way in the ring domain. Its bound adds 2000 ps of
# wire to the 8000 ps ring port budget.
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# Crossings between clk and ring_clk
# The two clocks are asynchronous and every crossing goes through the four-phase
# handshake with two-flop synchronizers, which holds request and reply data
# stable while it is open. The data and the request are therefore bounded to one
# clk period, so that they arrive together, and have no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# ring_clk to clk: the request, bounded the same way
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# The request's held fields are captured only on the synchronized request,
# two clk edges after its synchronizer's first stage, so they take two
# periods. The ring's 400 ps of hold puts delay cells on the same nets.
# Before the clock tree the flow holds a hierarchical netlist, from which
# write_sdc writes this bound back without its pins, as a bound on every path
# from ring_clk. There the one-period bound above stands.
set held_fields [get_pins -quiet {u_ring/registers/captured_address*/D u_ring/registers/table_write*/D}]
if {[info exists ::clock_tree_built] && $::clock_tree_built && [llength $held_fields]} {
    set_max_delay [expr {2 * $clk_period}] -ignore_clock_latency -from [get_clocks ring_clk] -to $held_fields
}
# no hold check on the held request data, for the same reason
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
