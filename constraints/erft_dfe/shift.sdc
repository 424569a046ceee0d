# Erft-DFE top, scan shift (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks: one test clock for each stagger group, a quarter period apart, so
# that the groups do not draw their shift current in the same instant
for {set group 0} {$group < 4} {incr group} {
  set edge [expr {$group * 1250}]
  create_clock -name test_clk$group -period 5000 -waveform [list $edge [expr {$edge + 2500}]] \
    [get_ports "test_clk\[$group\]"]
}
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift: the group muxes pass the test clocks, and every scan flop takes SI
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The kit's SRAMs have a typical view only, so they take 10%
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Drivers and loads of every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Input budgets of the test modes count from the mean clock arrival at the
# registers that take the input. Groups 1 to 3 clock no register of the top,
# so the timer's mean is empty there and would give the ideal edge, about
# 700 ps ahead of the tiles' registers (run top-6). Their inputs count
# instead from the clock pin of the group's first tile: the tile's registers
# take the clock its insertion delay later, 139.9 ps at FF, 175.7 ps at TT
# and 238.6 ps at SS in the tile-15 abstract (build/erft_tile/abstract/*.latency).
# The least of these bounds the earliest change from below and the greatest
# the latest arrival from above, each rounded outwards to whole ps, so each
# bound errs to the safe side (scripts/check_tile_insertion.py checks them).
set tile_insertion_min 138
set tile_insertion_max 239
proc group_input_delay {group max min ports} {
  global tile_insertion_min tile_insertion_max
  set reference [at_mean_arrival test_clk$group]
  if {[llength $reference] > 2} {
    set_input_delay {*}$reference -max $max $ports
    set_input_delay {*}$reference -min $min $ports
    return
  }
  set pin [get_pins [format {g_tile[%d].u_tile/clk} [expr {2 * $group}]]]
  set_input_delay -clock test_clk$group -reference_pin $pin -max [expr {$max + $tile_insertion_max}] $ports
  set_input_delay -clock test_clk$group -reference_pin $pin -min [expr {$min + $tile_insertion_min}] $ports
}

# Scan ports, each against its chain's group clock. Chains 0 to 9 are the
# top's and 10 + 10t to 19 + 10t are tile t's, and tiles 2g and 2g + 1 are group g.
for {set group 0} {$group < 4} {incr group} {
  set first [expr {$group == 0 ? 0 : 10 + 20 * $group}]
  set last [expr {29 + 20 * $group}]
  set scan_inputs {}
  set scan_outputs {}
  for {set chain $first} {$chain <= $last} {incr chain} {
    lappend scan_inputs "scan_in\[$chain\]"
    lappend scan_outputs "scan_out\[$chain\]"
  }
  group_input_delay $group 2000 0 [get_ports $scan_inputs]
  set test [at_mean_arrival test_clk$group]
  set_output_delay {*}$test -max 2000 [get_ports $scan_outputs]
  set_output_delay {*}$test -min 0 [get_ports $scan_outputs]
}

# Functional ports are held by the tester during a scan test. Each is timed
# at the scan budget against the group clock of the registers that take it.
for {set group 0} {$group < 4} {incr group} {
  set samples {}
  for {set bit [expr {96 * $group}]} {$bit < 96 * ($group + 1)} {incr bit} {
    lappend samples "ffe_sample\[$bit\]"
  }
  group_input_delay $group 2000 0 [get_ports $samples]
}
set test [at_mean_arrival test_clk0]
set group0_inputs [get_ports {s_axi_awaddr[*] s_axi_araddr[*] s_axi_wdata[*] s_axi_wstrb[*] s_axi_awvalid
  s_axi_wvalid s_axi_bready s_axi_arvalid s_axi_rready tdr_sel tdr_capture tdr_shift tdr_update tdr_tdi tdr_rst_n}]
set group0_outputs [get_ports {fec_symbol[*] fec_valid s_axi_rdata[*] s_axi_bresp[*] s_axi_rresp[*]
  s_axi_awready s_axi_wready s_axi_bvalid s_axi_arready s_axi_rvalid tdr_tdo}]
set_input_delay {*}$test -max 2000 $group0_inputs
set_input_delay {*}$test -min 0 $group0_inputs
set_output_delay {*}$test -max 2000 $group0_outputs
set_output_delay {*}$test -min 0 $group0_outputs

# ffe_valid reaches the tiles of all four groups, whose edges stand a quarter
# period apart, so no one clock gives it the scan budget. It is held by the
# tester through the shift, and a bound of one test period keeps its wires short.
set_input_delay -clock test_clk0 0 [get_ports ffe_valid]
set_max_delay -ignore_clock_latency 5000 -from [get_ports ffe_valid]
set_false_path -hold -from [get_ports ffe_valid]

# Asynchronous resets enter erft_reset_sync, which runs on test_clk0 in test
# mode. A bound of one test period keeps their wires short, and a zero input
# delay on that clock gives the bound a start that the timer checks.
set_input_delay -clock test_clk0 0 [get_ports {core_rst_n axi_rst_n}]
set_max_delay -ignore_clock_latency 5000 -from [get_ports {core_rst_n axi_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n axi_rst_n}]

# Bit 0 of the tiles' two tap statistics is always 0, since every word adds
# six terms of +1 or -1. The tile drives it from a tie cell, so its abstract
# has no arc there and the bit is held at its value.
set_case_analysis 0 [get_pins {g_tile[*].u_tile/stat_h1[0] g_tile[*].u_tile/stat_h2[0]}]
