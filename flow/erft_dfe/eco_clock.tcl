# erft_dfe port-register clock balance on the routed top, as an ECO session
#
# The top's ECO (flow/erft_dfe/eco.tcl) in func, one round, whose first
# timing repair is preceded by the balance of flow/erft_dfe/port_clock.tcl:
# the cuts then come between the round's incremental global routes, so that
# the nets they join are routed again with the round's own, and the round's
# setup and hold repairs read the new clock.

source [file join [file dirname [info script]] port_clock.tcl]

rename repair_timing ::erft_port_repair_timing
proc repair_timing {args} {
  if {![info exists ::erft_port_cuts]} {
    set ::erft_port_cuts [erft_port_clock_balance $::env(ECO_PORT_BALANCE) $::env(ECO_PORT_SKEW_LIMIT) \
      $::env(ECO_PORT_SKEW_GUARD) $::env(ECO_PORT_SETUP_MARGIN)]
  }
  uplevel 1 [list ::erft_port_repair_timing {*}$args]
}

source [file join [file dirname [info script]] eco.tcl]
