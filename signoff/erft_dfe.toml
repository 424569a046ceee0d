# Sign-off of the macro's top level
include = ["signoff/erft_dfe.limits.toml", "signoff/erft_dfe.bumps.toml"]
design = "designs/erft_dfe.json"
patience = 4
related_clocks = [["core_clk", "axi_clk"]]

[vars]
results = "build/erft_dfe/results/asap7/erft_dfe/base"
tile = "build/erft_tile"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/erft_dfe/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/erft_dfe/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/erft_dfe/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/erft_dfe/mbist.sdc"]

# Macros
[[macro]]
name = "erft_tile"
lef = "$tile/abstract/erft_tile.lef"
gds = "$tile/results/asap7/erft_tile/eco/6_final.gds"
lib = { slow = "$tile/abstract/erft_tile_slow.lib", typical = "$tile/abstract/erft_tile_typical.lib", fast = "$tile/abstract/erft_tile_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"

[power]
mode = "func"
workload = "test=workload"

# Functional ports in the test modes
# The tester drives and strobes them against the test clocks with the scan
# ports' 2 ns budget.
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
