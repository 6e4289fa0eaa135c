include = "signoff/mlse_tile.limits.toml"
design = "designs/mlse_tile.json"

[files]
synth = "build/flow/tile/results/asap7/mlse_tile/base/1_2_yosys.v"
odb = "build/flow/tile/results/asap7/mlse_tile/base/6_final.odb"
gds = "build/flow/tile/results/asap7/mlse_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mlse_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlse_tile.sdc"]

# Tile boundary: 300 ps inside the tile, the rest of the period outside. Shift
# keeps the same budget, since the top drives the same wires at 10 ns.
[[timing.port]]
name = ["feed_*", "tbl_*", "dec_*", "rst_n", "scan_in*", "scan_out*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.754]
output_ns = [0.0, 0.754]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# The tile's bench is the top's, so the top's memories need their models here
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# The tile's power on the workload at TT, recorded beside the top's goal
# (each tile counts with this figure in the top's power)
[[goal]]
figure = "power_mw"

# Power and drop on the steady part of the workload's burst, the window of
# signoff/mlse_top.toml (derived there from the bench's cycle trace)
[power]
from_ns = 695.113
to_ns = 3794.927
