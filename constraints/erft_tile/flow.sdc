# erft_tile, constraints for the implementation flow

# core_clk
create_clock -name core_clk -period 941.18 [get_ports clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# Port budgets, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# Samples on the south edge
# The top wires these ports straight to the tile's pins, so the tile owns
# their hold. At the top the capture clock comes through about 0.8 ns of
# tree whose 5% early derate the tile never sees: run top-5 read -28.9 ps at
# sample_in after its clock tree. The early minimum makes the tile's own hold
# repair add that delay.
set sample_inputs [get_ports {sample_in[*] sample_valid_in}]
set_input_delay {*}$outside -max 420 $sample_inputs
set_input_delay {*}$outside -min -45 $sample_inputs

# Registered inputs from the strip
set strip_inputs [get_ports {reset_n state_in[*] state_valid_in coef_* lms_enable epoch_log2[*] monitor_select[*]}]
set_input_delay {*}$outside -max 500 $strip_inputs
set_input_delay {*}$outside -min 0 $strip_inputs

# Registered outputs to the strip
set strip_outputs [get_ports {map_out[*] map_valid_out symbol_out[*] symbol_valid_out capture_out[*] capture_valid_out stat_* monitor_error[*] monitor_symbol[*] monitor_valid}]
set_output_delay {*}$outside -max 500 $strip_outputs
set_output_delay {*}$outside -min 0 $strip_outputs

# Test controls and scan ports
# test_mode and scan_en have no case analysis here, unlike in the sign-off
# modes, so that the flow times and repairs the scan paths together with the
# functional ones. All test ports get the strip's budget at core_clk, which
# also has the scan enable tree built for the SE pins.
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$outside -max 500 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
