# Register clock-pin slew on a top database, as one timing corner reads it:
# the histogram in 5 ps bins, the pins over PROBE_OVER (ps) and their leaf.
# The corner's Liberty list is taken from a timing script that sign-off wrote
# for that corner (build/signoff/erft_dfe/timing/func/CORNER/sta.tcl). With
# PROBE_SPEF the wires are that SPEF's; without it, the global routes that
# the database holds, with the platform's RC (as flow/erft_dfe/clock_slew.tcl
# reads them). Run from the project's root:
#   PROBE_DB=build/erft_dfe/results/asap7/erft_dfe/base/5_1_grt.odb \
#   PROBE_STA=build/signoff/erft_dfe/timing/func/SS/sta.tcl PROBE_CORNER=SS PROBE_ROLE=slow \
#   PROBE_OVER=50 openroad -no_init -exit scripts/probes/clock_pin_slew.tcl
namespace eval ::so {}
foreach line [split [read [open $::env(PROBE_STA)]] "\n"] {
  if {[string match "set ::so::libs *" $line]} {
    eval $line
  }
}
if {![info exists ::so::libs]} {
  error "no Liberty list in $::env(PROBE_STA)"
}
suppress_message STA 1212
foreach library $::so::libs {
  read_liberty $library
}
read_db $::env(PROBE_DB)
if {[info exists ::env(PROBE_SPEF)]} {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(PROBE_SPEF)] 1]
  read_spef $::env(PROBE_SPEF)
  sta::set_path_divider /
}
foreach {name value} [list SIGNOFF_CORNER $::env(PROBE_CORNER) SIGNOFF_ROLE $::env(PROBE_ROLE) SIGNOFF_MODE func] {
  set ::$name $value
  set ::env($name) $value
}
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source constraints/erft_dfe/func.sdc
set_propagated_clock [all_clocks]
if {![info exists ::env(PROBE_SPEF)]} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -global_routing
}
set histogram [dict create]
set over {}
foreach pin [all_registers -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  set slew [sta::time_sta_ui [expr {max([$vertex slew rise max], [$vertex slew fall max])}]]
  dict incr histogram [expr {int($slew / 5) * 5}]
  if {$slew > $::env(PROBE_OVER)} {
    lappend over [list [get_full_name $pin] $slew [get_full_name [get_nets -of_objects $pin]]]
  }
}
foreach bin [lsort -integer [dict keys $histogram]] {
  puts [format "%3d to %3d ps: %d pins" $bin [expr {$bin + 5}] [dict get $histogram $bin]]
}
puts "[llength $over] pins over $::env(PROBE_OVER) ps"
foreach entry [lsort -real -decreasing -index 1 $over] {
  puts [format "  %s %.1f ps on %s" {*}$entry]
}
