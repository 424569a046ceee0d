# Hold and removal repair in one test mode (TEST_MODE) after the clock tree
#
# The flow repairs against func only, so paths that exist only in shift or
# capture (scan links, the TDR and its synchronizers) were never repaired:
# run top-8 missed hold by up to 160 ps and removal by up to 97 ps there at
# sign-off. Each mode gets a session of its own, since one SDC read over
# another adds to it, and the mode's own setup is kept by the repair. func
# setup is left to the flow's repair at global routing.
#
# The repair reads the parasitics of global routes. On placement estimates
# (51 ohm/um for every clock wire) run top-10's repair put the clock of the
# AXI registers, which comes 320 um from test_clk[0] through a buffer chain,
# 197 ps later at SS than sign-off found on the routed layout, and the scan
# link from u_axi_regs.w_data[10] into u_tdr.shift_register[5] read +32.9 ps
# of hold against sign-off's -163.0 ps, so it got no hold buffer. On global
# routes the same link reads -78.3 ps. Long clock wires still come out about
# a quarter slower there than in the extraction, so links between trees keep
# part of their miss.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set mode $::env(TEST_MODE)
set results $::env(RESULTS_DIR)
read_db $results/$::env(TEST_HOLD_FROM)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_DIR)/$mode.sdc
set_propagated_clock [all_clocks]

# The legaliser runs once before any incremental routing in the session, as
# in clock_routed.tcl
detailed_placement
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 10 -allow_congestion
estimate_parasitics -global_routing

proc report_slack {label} {
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    puts [format "%s %s %s: setup %.1f ps, hold %.1f ps" $::mode $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
}
report_slack before

# The scan port buffers leave their dont_touch here (flow/erft_dfe/cts_post.tcl
# sets it for the tree stage's setup repair). Hold repair puts its delay
# cells on the port's own net, and with the buffer dont_touch it stopped run
# top-16's shift session: "RSZ-3009 insert_buffer failed on drvr_pin
# 'scan_in[6]'".
set port_buffers [get_cells -quiet {scan_in_*_port_buffer scan_out_*_port_buffer}]
puts "$mode: [llength $port_buffers] scan port buffers leave their dont_touch"
unset_dont_touch $port_buffers

# Hold repair with the HB delay cells, then the legaliser and the
# incremental route. The repair reads the routes that stood before it, and
# the new cells' nets get theirs only in the incremental route: run top-16's
# shift session read -8.1 / -12.8 ps at SS / FF after its route, against the
# 20 ps margin that the repair had reached. So the round is repeated once
# when the routed figure stays under the margin.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
proc worst_hold {} {
  set worst ""
  foreach corner [sta::scenes] {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
proc hold_round {round} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -max_buffer_percent 10 -verbose
  global_connect

  # The incremental route keeps the first route's overflow, as that route
  # does: without -allow_congestion it stopped run top-14's capture session
  # after the repair (GRT-0116), while the shift session had passed.
  global_route -start_incremental
  set result [catch {detailed_placement} message]
  if {$result != 0} {
    error "Detailed placement after the $::mode hold repair failed: $message"
  }
  global_route -end_incremental -allow_congestion
  check_placement -verbose
  estimate_parasitics -global_routing
  report_slack "after round $round"
}
set round 1
hold_round $round
# Within 1 ps of the margin counts as reached
if {[worst_hold] < $::env(HOLD_SLACK_MARGIN) - 1} {
  report_checks -path_delay min -group_path_count 5 -format end
  incr round
  hold_round $round
}
report_checks -path_delay min -group_path_count 5 -digits 1

write_db $results/$::env(TEST_HOLD_TO)
