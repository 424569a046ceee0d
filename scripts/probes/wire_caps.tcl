# Wire capacitance of routed nets on global-route estimates against the
# extraction, on one routed database (RESULTS_DIR/5_route.odb with its
# 6_final.spef). Run through the flow's run target:
#   make -C $FLOW_HOME ... run RUN_SCRIPT=scripts/probes/wire_caps.tcl PROBE_OUT=FILE
# Each line of FILE: net, type, half-perimeter (um), estimate (fF), extraction (fF).
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_DIR)/func.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
# Every clock net and every 10th signal net with a wire
set nets {}
set k 0
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ne "SIGNAL" && $type ne "CLOCK"} continue
  if {[$net getWire] eq "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {$type eq "CLOCK" || [incr k] % 10 == 0} { lappend nets [list [$net getName] $type] }
}
puts "wire caps: [llength $nets] nets"
proc wire_caps {nets} {
  set result {}
  set scene [sta::find_scene slow]
  set reported 0
  foreach entry $nets {
    lassign $entry name type
    set net [sta::find_net $name]
    if {$net eq "NULL" || $net eq ""} { lappend result NA; continue }
    if {[catch {set cap [$net wire_capacitance $scene max]} message]} {
      if {!$reported} { puts "wire caps: wire_capacitance failed: $message"; set reported 1 }
      lappend result NA
      continue
    }
    lappend result [expr {$cap * 1e15}]
  }
  return $result
}
source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 10 -allow_congestion
estimate_parasitics -global_routing
set grt [wire_caps $nets]
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
set rcx [wire_caps $nets]
set out [open $::env(PROBE_OUT) w]
foreach entry $nets g $grt r $rcx {
  set net [[ord::get_db_block] findNet [lindex $entry 0]]
  set box [$net getTermBBox]
  puts $out "[lindex $entry 0] [lindex $entry 1] [expr {([$box dx] + [$box dy]) / 1000.0}] $g $r"
}
close $out
puts "wire caps: done"
