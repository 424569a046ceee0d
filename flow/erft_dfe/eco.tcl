# erft_dfe timing and slew ECO on the routed top
#
# The common ECO (flow/common/eco.tcl), with one addition: after its
# repair_design, the long nets that repair_design leaves because the timer
# does not reach their drivers get buffers (flow/erft_dfe/untimed_nets.tcl).

source [file join [file dirname [info script]] untimed_nets.tcl]

rename repair_design ::erft_repair_design
proc repair_design {args} {
  uplevel 1 [list ::erft_repair_design {*}$args]
  erft_buffer_untimed_nets eco_untimed
}

source [file join [file dirname [info script]] .. common eco.tcl]
