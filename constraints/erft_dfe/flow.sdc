# Erft-DFE top, constraints for the implementation flow (ps, fF)

if {[info exists ::env(TOP_SDC_DIR)]} {
  source [file join $::env(TOP_SDC_DIR) func.sdc]
} else {
  source [file join [file dirname [info script]] func.sdc]
}

# Scan enable
# func.sdc holds scan_en at 0, and the flow's repair skips a net under case
# analysis, which left one BUFx2 driving all 3,638 SE pins in run top-5. Here
# scan_en is free and timed from core_clk, so that repair builds its tree and
# the shift paths get hold repair with the functional ones.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$core -max 0 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
