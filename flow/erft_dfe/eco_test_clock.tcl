# erft_dfe test-mode clock of the AXI registers on the routed top, as an ECO
# session
#
# The top's ECO (flow/erft_dfe/eco.tcl) in func, one round, whose first
# timing repair is preceded by the delay cells of
# flow/erft_dfe/test_clock.tcl: ECO_TEST_CLOCK_CELLS ahead of the AXI clock
# mux's test input and ECO_TEST_SYNC_CELLS ahead of the TDR's done
# synchronizer. They come between the round's incremental global routes, so
# that the round routes their nets with its own. The func constraints do not
# time either place as a path, so the round's own repairs read func as
# before.
#
# As in flow/erft_dfe/eco_clock.tcl, the repairs swap no pins, and where
# markers remain after the round's passes, passes with higher costs and
# larger windows follow; they rip up only the nets of markers.

source [file join [file dirname [info script]] test_clock.tcl]

rename repair_timing ::erft_test_repair_timing
proc repair_timing {args} {
  if {![info exists ::erft_test_clock_done]} {
    set ::erft_test_clock_done 1
    erft_test_clock_delay $::env(ECO_TEST_CLOCK_CELLS) $::env(ECO_TEST_SYNC_CELLS)
  }
  if {"-setup" in $args} {
    lappend args -skip_pin_swap
  }
  uplevel 1 [list ::erft_test_repair_timing {*}$args]
}

rename drt::step_end ::erft_test_step_end
proc drt::step_end {} {
  foreach {size drc_cost marker_cost} {7 32 64 9 64 128 11 128 256} {
    foreach offset {0 -3} {
      drt::step_dr $size $offset 8 $drc_cost $marker_cost 32 0.95 0 0
    }
  }
  ::erft_test_step_end
}

source [file join [file dirname [info script]] eco.tcl]
