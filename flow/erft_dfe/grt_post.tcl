# erft_dfe after global routing and its repairs
#
# The long nets that the stage's repair_design leaves, because the timer
# does not reach their drivers, get buffers on the global routes'
# parasitics (flow/erft_dfe/untimed_nets.tcl). The new cells are legalised
# and their nets routed globally; the flow then writes the database.

source [file join [file dirname [info script]] untimed_nets.tcl]

estimate_parasitics -global_routing
global_route -start_incremental
set added [erft_buffer_untimed_nets grt_untimed]
if {$added > 0} {
  detailed_placement
  check_placement -verbose
}
global_route -end_incremental
estimate_parasitics -global_routing
