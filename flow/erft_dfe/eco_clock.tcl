# erft_dfe port-register clock balance on the routed top, as an ECO session
#
# The top's ECO (flow/erft_dfe/eco.tcl) in func, one round, whose first
# timing repair is preceded by the balance of flow/erft_dfe/port_clock.tcl:
# the cuts then come between the round's incremental global routes, so that
# the nets they join are routed again with the round's own, and the round's
# setup and hold repairs read the new clock.
#
# The repairs here swap no pins. A swap changes which net reaches which pin
# of a cell that keeps its master and place, so the round does not route
# those nets again: in run top-18's first try of this session the setup
# repair swapped pins on 2 cells, and 68 markers stayed through every pass
# of the route, 56 of them on stat_h2[116] and the nets beside it.
#
# Where markers remain after the round's passes, passes with higher costs
# and larger windows follow. They rip up only the nets of markers, so on a
# clean route they visit nothing.

source [file join [file dirname [info script]] port_clock.tcl]

rename repair_timing ::erft_port_repair_timing
proc repair_timing {args} {
  if {![info exists ::erft_port_cuts]} {
    set ::erft_port_cuts [erft_port_clock_balance $::env(ECO_PORT_BALANCE) $::env(ECO_PORT_SKEW_LIMIT) \
      $::env(ECO_PORT_SKEW_GUARD) $::env(ECO_PORT_SETUP_MARGIN)]
  }
  if {"-setup" in $args} {
    lappend args -skip_pin_swap
  }
  uplevel 1 [list ::erft_port_repair_timing {*}$args]
}

rename drt::step_end ::erft_port_step_end
proc drt::step_end {} {
  foreach {size drc_cost marker_cost} {7 32 64 9 64 128 11 128 256} {
    foreach offset {0 -3} {
      drt::step_dr $size $offset 8 $drc_cost $marker_cost 32 0.95 0 0
    }
  }
  ::erft_port_step_end
}

source [file join [file dirname [info script]] eco.tcl]
