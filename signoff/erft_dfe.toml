# Sign-off of the macro's top level
include = ["signoff/erft_dfe.limits.toml", "signoff/erft_dfe.bumps.toml"]
design = "designs/erft_dfe.json"
patience = 4
related_clocks = [["core_clk", "axi_clk"], ["test_clk0", "test_clk1", "test_clk2", "test_clk3"]]

# layout: the flow's variant, or eco after make top-eco (-D layout=...)
# abstract: the tile's final abstract, or its placement abstract for the
# early run on the top's netlist (-D abstract=build/erft_tile/abstract_place)
[vars]
results = "build/erft_dfe/results/asap7/erft_dfe/base"
layout = "build/erft_dfe/results/asap7/erft_dfe/base"
tile = "build/erft_tile"
abstract = "build/erft_tile/abstract"

[files]
synth = "$results/1_2_yosys.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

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
lef = "$abstract/erft_tile.lef"
gds = "$tile/results/asap7/erft_tile/eco/6_final.gds"
lib = { slow = "$abstract/erft_tile_slow.lib", typical = "$abstract/erft_tile_typical.lib", fast = "$abstract/erft_tile_fast.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Word addresses: the register map is 32-bit aligned, so bits 1 and 0 of
# both addresses are not read (interface, register map)
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "registers are 32-bit words, so address bits 1 and 0 select nothing"

# Scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis"

# Power and IR on the workload's traffic alone, without its start-up and
# read-back
[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# Functional ports in the test modes
# The tester drives and strobes them against the test clocks with the scan
# ports' 2 ns budget.
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Crossings
# core_clk and axi_clk have a fixed phase, and so have the four test clocks,
# which are aligned in capture and a quarter period apart in shift. TCK
# (test_clk0 in func and mbist) is asynchronous to both core clocks.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.stages"]
reason = "core_rst_n enters core_clk through erft_reset_sync (specification, Resets)"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_axi_reset_sync.stages"]
reason = "axi_rst_n enters axi_clk through erft_reset_sync (specification, Resets)"

[[crossing]]
scheme = "reset"
from = ["tdr_rst_n"]
to = ["u_tdr.u_start_sync.stages"]
reason = "tdr_rst_n clears START's core-side synchronizer at once, since TCK may be stopped"

[[crossing]]
scheme = "reset"
from = ["u_tdr.u_reset_sync.stages[1]"]
reason = "the TDR's synchronized reset clears START's core-side synchronizer and releases on TCK while START is 0"

[[crossing]]
scheme = "synchroniser"
from = ["u_tdr.start"]
reason = "BIST start from TCK to core_clk through erft_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.state[3]"]
to = ["u_tdr.u_done_sync.stages"]
reason = "BIST done from core_clk to TCK through erft_sync"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.state[3]", "u_mbist.fail"]
to = ["u_tdr.shift_register"]
reason = "done, pass and fail enter the TDR only while START on TCK and the synchronized done are both set and the engine shows a result (pass or a fail bit). The engine holds its result until its own START, which follows START on TCK through erft_sync, falls. A core reset clears the result sooner, and a capture then reads the old result or not done, except at the one TCK edge that samples the clear"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
reason = "the scan outputs carry data only in shift, where each chain's group clock launches and times them; in func they are unused and timed against TCK only for a bound. Only a chain's last flop drives a scan_out, and which flop that is follows the stitching by location, so every source is named"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["g_tile[*].u_tile.scan_in"]
reason = "the scan inputs carry data only in shift, against each chain's group clock; in func they are held by the tester"

[[crossing]]
scheme = "static"
from = ["tdr_rst_n"]
modes = ["capture"]
reason = "the TAP holds tdr_rst_n high through a scan test, so in capture it does not change"
