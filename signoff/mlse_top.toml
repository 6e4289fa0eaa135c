include = "signoff/mlse_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow/top/results/asap7/mlse_top/base/1_2_yosys.v"
odb = "build/flow/top/results/asap7/mlse_top/base/6_final.odb"
gds = "build/flow/top/results/asap7/mlse_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mlse_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mlse_top.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name = "mlse_tile"
lef = "build/flow/tile/results/asap7/mlse_tile/base/mlse_tile.lef"
gds = "build/flow/tile/results/asap7/mlse_tile/base/6_final.gds"
lib = { slow = "build/flow/tile/results/asap7/mlse_tile/base/mlse_tile_slow.lib", fast = "build/flow/tile/results/asap7/mlse_tile/base/mlse_tile_fast.lib", typical = "build/flow/tile/results/asap7/mlse_tile/base/mlse_tile_typical.lib" }

# Shift mode keeps the functional port budgets, and the scan ports take the
# sample and decision budgets in both modes.
[[timing.port]]
name = ["sample_*", "scan_in*"]
modes = ["func", "shift"]
input_ns = [0.0, 0.420]
optional = true

[[timing.port]]
name = ["decision_*", "scan_out*"]
modes = ["func", "shift"]
output_ns = [0.0, 0.530]
optional = true

[[timing.port]]
name = ["ring_*"]
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through a synchronizer in each domain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"
