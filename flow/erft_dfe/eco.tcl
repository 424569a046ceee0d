# erft_dfe timing and slew ECO on the routed top
#
# The common ECO (flow/common/eco.tcl), with two additions: the platform's
# dont_use list before the repairs, and after its repair_design, buffers on
# the long nets that repair_design leaves because the timer does not reach
# their drivers (flow/erft_dfe/untimed_nets.tcl).

source [file join [file dirname [info script]] untimed_nets.tcl]

# The platform's dont_use list is set first: the flow's load_design leaves it
# unset, and run top-17's ECO buffered 41 long nets with HB1xp67 delay cells
# ("wire25230", 631 ps of slew into u_adapt.g_total[4].term[10]), which took
# setup at SS from -27.1 ps before the ECO to -218.7 ps after it. The hold
# repair in the common script frees the HB cells again on purpose.
rename repair_design ::erft_repair_design
proc repair_design {args} {
  set_dont_use $::env(DONT_USE_CELLS)
  uplevel 1 [list ::erft_repair_design {*}$args]
  erft_buffer_untimed_nets eco_untimed
}

source [file join [file dirname [info script]] .. common eco.tcl]
