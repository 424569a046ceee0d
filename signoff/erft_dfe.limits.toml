# Erft-DFE macro top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 34000

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 0.94118
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "axi_clk"
modes = ["func", "mbist"]
period_ns = 1.88236
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "test_clk*"
modes = ["func", "shift", "capture", "mbist"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

# Port budgets by interface
[[timing.port]]
name = "ffe_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "fec_*"
modes = ["func", "mbist"]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "s_axi_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.94]
output_ns = [0.0, 0.94]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "tdr_*"
modes = ["func", "mbist"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["shift", "capture"]
input_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["shift", "capture"]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Clocks, resets and static controls
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# 48 symbols per cycle at the core period above is 51 GBd
[[goal]]
figure = "bench_symbols_per_cycle"
min = 48

[[goal]]
figure = "bench_latency_cycles"
max = 16

# Outline at RTL freeze: eight tiles at their largest outline (9,500 um2),
# five SRAMs (5,618 um2) and 5,650 um2 of the top's own cells, at 52%
# utilization over the core, the low end of 53% +- 1, with 1 um margins
[[goal]]
figure = "die_area_um2"
max = 170000
