# erft_dfe after global routing and its repairs
#
# The long nets that the stage's repair_design leaves, because the timer
# does not reach their drivers, get buffers on the global routes'
# parasitics (flow/erft_dfe/untimed_nets.tcl). The new cells are legalised
# and their nets routed globally; the flow then writes the database.
#
# The register clock pins' slew is read again on this stage's routes, and
# registers over the bound get a leaf buffer of their own
# (flow/erft_dfe/clock_slew.tcl), since this stage routes every net anew.

source [file join [file dirname [info script]] untimed_nets.tcl]
source [file join [file dirname [info script]] clock_slew.tcl]

estimate_parasitics -global_routing
set slew_bound $::env(TOP_CLOCK_PIN_SLEW)
lassign [erft_worst_clock_pin_slew] worst where
puts [format "Clock-pin slew on global routes before the splits, slow: %.1f ps at %s (bound %.1f)" $worst $where $slew_bound]
global_route -start_incremental
set added [erft_buffer_untimed_nets grt_untimed]
set split [erft_split_slow_clock_leaves grt_clock_slew_split $slew_bound]
if {$added > 0 || $split > 0} {
  detailed_placement
  check_placement -verbose
}
global_route -end_incremental
estimate_parasitics -global_routing
lassign [erft_worst_clock_pin_slew] worst where
puts [format "Clock-pin slew on global routes after %d splits, slow: %.1f ps at %s (bound %.1f)" $split $worst $where $slew_bound]

# The parked clock branches fresh again (aged in flow/erft_dfe/grt_pre.tcl),
# after the slack as the repairs left it
foreach corner [sta::scenes] {
  set scene [sta::find_scene $corner]
  puts [format "Global routes %s, parked branches aged: setup %.1f ps, hold %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
erft_fresh_parked_clock_cells $::erft_aging_sdc $::erft_aged_cells
foreach corner [sta::scenes] {
  set scene [sta::find_scene $corner]
  puts [format "Global routes %s, fresh: setup %.1f ps, hold %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
