# Erft-DFE top, constraints for the implementation flow (ps, fF)

if {[info exists ::env(TOP_SDC_DIR)]} {
  source [file join $::env(TOP_SDC_DIR) func.sdc]
} else {
  source [file join [file dirname [info script]] func.sdc]
}

# Scan enable
# func.sdc holds scan_en at 0, and the flow's repair skips a net under case
# analysis, which left one BUFx2 driving all 3,638 SE pins in run top-5. Here
# scan_en is free, so that repair builds its tree and the shift paths get hold
# repair with the functional ones. scan_en changes only in the quiet interval
# of the integration notes, at least 5 ns before the next test clock edge, of
# which the chip may take 2.5 ns for skew, so its paths get the other 2.5 ns
# as their bound and no hold check. Timed in one
# core period instead, they held run top-6's repair at global routing for
# 46 minutes on 918 endpoints at -156 ps, none of which sign-off times.
# scripts/scan_enable_timing.py checks the interval on the final netlists.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set_max_delay 2500 -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
