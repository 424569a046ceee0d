# Sign-off of the hardened tile
include = "signoff/erft_tile.limits.toml"
design = "designs/erft_tile.json"

# The final layout is the eco variant of the flow (make tile-eco)
[vars]
base = "build/erft_tile/results/asap7/erft_tile/base"
results = "build/erft_tile/results/asap7/erft_tile/eco"

[files]
synth = "$base/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/erft_tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/erft_tile/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/erft_tile/capture.sdc"]

# Port budgets, derived in the specification from the top's plan
[[timing.port]]
name = "*"
input_ns = [0.0, 0.42]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Inputs from the top's registers across the strip
[[timing.port]]
name = "coef_*"
input_ns = [0.0, 0.5]

[[timing.port]]
name = "state_*"
input_ns = [0.0, 0.5]

[[timing.port]]
name = "lms_enable"
input_ns = [0.0, 0.5]

[[timing.port]]
name = "epoch_log2*"
input_ns = [0.0, 0.5]

[[timing.port]]
name = "monitor_select*"
input_ns = [0.0, 0.5]

[[timing.port]]
name = "reset_n"
input_ns = [0.0, 0.5]

# Statistics, which the top adds across the macro in the next cycle
[[timing.port]]
name = "stat_*"
modes = ["func"]
output_ns = [0.0, 0.7]
load_ff = 25

[[timing.port]]
name = "scan_*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Power and IR on the workload's traffic alone, without its start-up and
# read-back
[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"

# Bit 0 of both tap statistics is a sum of six terms of +1 or -1, which is
# always even, so the tile drives it from a tie cell
[[allow]]
what = "constant_output"
names = ["stat_h1[0]", "stat_h2[0]"]
reason = "six terms of +1 or -1 always sum to an even number, so bit 0 is always 0"

# Macros that the top's bench needs around the tile
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
