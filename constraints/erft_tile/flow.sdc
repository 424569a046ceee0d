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

# The statistics cross the macro to the adaptation, so their load is the
# top's long wire (25.5 fF at tile 7's stat_level[54] in run top-13).
set_load 25 [get_ports {stat_*}]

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
set strip_outputs [get_ports {map_out[*] map_valid_out symbol_out[*] symbol_valid_out capture_out[*] capture_valid_out monitor_error[*] monitor_symbol[*] monitor_valid}]
set_output_delay {*}$outside -max 500 $strip_outputs
set_output_delay {*}$outside -min 0 $strip_outputs

# Statistics to the adaptation
# The top adds two tiles' statistics in the cycle that they arrive, after a
# wire across the strip, so they must leave the tile 200 ps earlier than the
# strip's budget allows. In run top-13 tile 7's stat_level[54] reached its
# pin 564 ps after the tile's clock pin (the sum register's gated clock 110
# ps after the mean, its QN loaded by nine pins), and the top's pair sum
# missed setup by 100.5 ps.
set stat_outputs [get_ports {stat_*}]
set_output_delay {*}$outside -max 700 $stat_outputs
set_output_delay {*}$outside -min 0 $stat_outputs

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
