# Biskra-MLSE tile: the specification's limits
kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.054
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline from RTL freeze on: the synthesized tile at 58% starting utilization
# (101.52 um square, 10,306 um2), with room for the row and site grid only
[[goal]]
figure = "die_area_um2"
max = 10400
