# Erft-DFE top, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 941.18 [get_ports core_clk]
# axi_clk is core_clk divided by two outside the macro. Its period is exactly
# twice core_clk's, or the timer finds no common period for the two.
create_clock -name axi_clk -period 1882.36 [get_ports axi_clk]
create_clock -name test_clk0 -period 5000 [get_ports {test_clk[0]}]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Pin skew between core_clk and axi_clk
# The two clocks come from different sources on different pins, and the chip
# may deliver their rising edges up to 20 ps apart either way (integration
# notes, "Clocks"). The macro's own tree and OCV don't cover that, so the
# paths between them carry it in an inter-clock uncertainty. OpenSTA uses an
# inter-clock value in place of the clock's own, so it includes the 28 and 8 ps.
set pin_skew 20
foreach {launch capture} {core_clk axi_clk axi_clk core_clk} {
  set_clock_uncertainty -setup [expr {28 + $pin_skew}] -from [get_clocks $launch] -to [get_clocks $capture]
  set_clock_uncertainty -hold [expr {8 + $pin_skew}] -from [get_clocks $launch] -to [get_clocks $capture]
}

# Functional mode: the group muxes pass core_clk and axi_clk, and scan is off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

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

# Samples in, decisions out
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 375 [get_ports {ffe_sample[*] ffe_valid}]
set_input_delay {*}$core -min 0 [get_ports {ffe_sample[*] ffe_valid}]
set_output_delay {*}$core -max 425 [get_ports {fec_symbol[*] fec_valid}]
set_output_delay {*}$core -min 0 [get_ports {fec_symbol[*] fec_valid}]

# AXI4-Lite
set bus [at_mean_arrival axi_clk]
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_araddr[*] s_axi_wdata[*] s_axi_wstrb[*] s_axi_awvalid
  s_axi_wvalid s_axi_bready s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_rdata[*] s_axi_bresp[*] s_axi_rresp[*] s_axi_awready s_axi_wready
  s_axi_bvalid s_axi_arready s_axi_rvalid}]
set_input_delay {*}$bus -max 940 $axi_inputs
set_input_delay {*}$bus -min 0 $axi_inputs
set_output_delay {*}$bus -max 940 $axi_outputs
set_output_delay {*}$bus -min 0 $axi_outputs

# Test data register on TCK
set tck [at_mean_arrival test_clk0]
set tdr_inputs [get_ports {tdr_sel tdr_capture tdr_shift tdr_update tdr_tdi tdr_rst_n}]
set_input_delay {*}$tck -max 2000 $tdr_inputs
set_input_delay {*}$tck -min 0 $tdr_inputs
set_output_delay {*}$tck -max 2000 [get_ports tdr_tdo]
set_output_delay {*}$tck -min 0 [get_ports tdr_tdo]

# TCK is asynchronous to core_clk and axi_clk. BIST start and done cross
# through erft_sync, and pass and fail are read only while the synchronized
# done flag is set, so a bound of one core period on each crossing is
# enough. The scan links between the TDR and the AXI registers carry data
# only in shift, where one test clock drives both, and take the same bound.
set_max_delay -ignore_clock_latency 941.18 -from [get_clocks test_clk0] -to [get_clocks {core_clk axi_clk}]
set_false_path -hold -from [get_clocks test_clk0] -to [get_clocks {core_clk axi_clk}]
set_max_delay -ignore_clock_latency 941.18 -from [get_clocks {core_clk axi_clk}] -to [get_clocks test_clk0]
set_false_path -hold -from [get_clocks {core_clk axi_clk}] -to [get_clocks test_clk0]

# tdr_rst_n clears the core-side copy of START asynchronously. It arrives
# within the TDR budget, which counts from TCK's mean arrival at the TDR's
# registers, so its bound is that arrival plus the budget plus one core
# period. -ignore_clock_latency drops the clocks' latency but not the
# reference pin's arrival inside the input delay: once the TDR's tree was
# delayed to meet group 0's in shift, a bound of 2941.18 ps alone left the
# wire 43 ps at the slow corner (clock tree of run top-8). With both of the
# flow's corners loaded, the slow one's arrival is taken.
if {[catch {mean_clock_arrival test_clk0} tck_arrival]} {
  set tck_arrival [mean_clock_arrival test_clk0 slow]
}
set_max_delay -ignore_clock_latency [expr {$tck_arrival + 2941.18}] -from [get_ports tdr_rst_n] -to [get_clocks core_clk]

# Asynchronous resets enter erft_reset_sync in their own domain. A bound of
# one period of that domain keeps their wires short, and a zero input delay
# on that clock gives the bound a start that the timer checks.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock axi_clk 0 [get_ports axi_rst_n]
set_max_delay -ignore_clock_latency 941.18 -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay -ignore_clock_latency 1882.36 -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]

# Bit 0 of the tiles' two tap statistics is always 0, since every word adds
# six terms of +1 or -1. The tile drives it from a tie cell, so its abstract
# has no arc there and the bit is held at its value.
set_case_analysis 0 [get_pins {g_tile[*].u_tile/stat_h1[0] g_tile[*].u_tile/stat_h2[0]}]

# Scan ports are held by the tester and unused in this mode. They get the
# scan budget against TCK, which gives the first flop of each chain a timed
# start, and a bound of one TCK period keeps their paths to and from the
# core registers timed.
set_input_delay {*}$tck -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$tck -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$tck -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$tck -min 0 [get_ports {scan_out[*]}]
set_max_delay -ignore_clock_latency 5000 -from [get_ports {scan_in[*]}]
set_false_path -hold -from [get_ports {scan_in[*]}]
set_max_delay -ignore_clock_latency 5000 -to [get_ports {scan_out[*]}]
set_false_path -hold -to [get_ports {scan_out[*]}]
