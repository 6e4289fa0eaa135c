# Biskra-MLSE top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 24000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Static drop assumes 3.0 mW per 256x64, 2.0 mW per 256x32 and 0.5 mW for the 64x28.
# A macro's Liberty power depends on how often its clock runs, so the project's
# configuration sets [power.macro_mw] for each of the three macros: the addition
# that brings every instance to at least its assumed figure on the power workload.

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.054
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.400, 0.400]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["sample_*"]
modes = ["func"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = ["decision_*"]
modes = ["func"]
output_ns = [0.0, 0.530]
load_ff = 20.0

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[goal]]
figure = "bench_decisions_per_cycle"
min = 14.0

[[goal]]
figure = "bench_latency_cycles"
max = 280

[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

# Outline from RTL freeze on: eight tiles at 58% in two rows of four, channels
# of at most 10 um and the buffer columns at both ends (121,737 um2 at 2.3:1;
# about 122,700 um2 once the tile is shaped for an outline of 2.5:1)
[[goal]]
figure = "die_area_um2"
max = 123000
