# Erft-DFE tile: the specification's limits for one hardened tile
kind = "block"
kit = "asap7"
cells = 46000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.94118
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "test_clk"
modes = ["shift", "capture"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Outline at RTL freeze: 4,608 um2 of routed cells at 51% utilization, the low
# end of 52% +- 1, in a 2:3 core with 1 um margins for the pins
[[goal]]
figure = "die_area_um2"
max = 9500
