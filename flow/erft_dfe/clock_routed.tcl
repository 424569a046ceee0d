# Clock balance on global routes, between the tree and the test-mode repairs
#
# The tree is balanced on placement estimates, and on global routes of run
# top-9 its branches came out from -54 to +25 ps around core_clk's mean at SS
# (the ungated branch earliest, its leaves from 747 to 879 ps), and the
# tiles' registers 1 to 59 ps early. Here every leaf of core_clk that drives
# registers only, and every tile's clock pin, gets delay cells ahead of it
# until its registers reach a common target, with the parasitics of global
# routes. Tiles count at their pin plus the abstract's insertion delay, and
# the AXI registers on axi_clk join the same target.

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set results $::env(RESULTS_DIR)
read_db $results/$::env(CLOCK_ROUTED_FROM)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_DIR)/func.sdc
set_propagated_clock [all_clocks]

# insert_buffer legalises each new buffer under incremental routing, which
# crashed (SIGFPE in dpl::Opendp::pointOffMacro) until the legaliser had run
# once in the session
detailed_placement

source $::env(FASTROUTE_TCL)
global_route -congestion_iterations 10 -allow_congestion

# The balance's incremental routes keep this route's overflow, as it does:
# with the stock -end_incremental, run top-22's first start stopped in the
# balance's first round with GRT-0116 after this route had ended with
# overflow (GRT-0115), as run top-21's had. The shared balance
# (flow/common/clock_balance.tcl) stays as the tile reads it.
rename global_route ::erft_clock_routed_global_route
proc global_route {args} {
  if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
    lappend args -allow_congestion
  }
  uplevel 1 [list ::erft_clock_routed_global_route {*}$args]
}

# Clock-pin slew on these routes, with the platform's wire RC, ahead of the
# balance, which then times the new leaves with the others
# (flow/erft_dfe/clock_slew.tcl)
source [file join [file dirname [info script]] clock_slew.tcl]
set slew_bound $::env(TOP_CLOCK_PIN_SLEW)
estimate_parasitics -global_routing
lassign [erft_worst_clock_pin_slew] worst where
puts [format "Clock-pin slew on global routes before the splits, slow: %.1f ps at %s (bound %.1f)" $worst $where $slew_bound]
global_route -start_incremental
set split [erft_split_slow_clock_leaves clock_slew_split $slew_bound]
if {$split > 0} {
  detailed_placement
  check_placement -verbose
}
global_route -end_incremental
estimate_parasitics -global_routing
lassign [erft_worst_clock_pin_slew] worst where
puts [format "Clock-pin slew on global routes after %d splits, slow: %.1f ps at %s (bound %.1f)" $split $worst $where $slew_bound]

# Clock wires as extracted
# On run top-13's routed layout the extraction put the register leaves 121
# ps and the tiles 56 ps earlier at SS than the global-route estimate that
# this balance had used, so the top's registers ran about 60 ps ahead of the
# tiles' after routing. On that run's global routes, the platform's layer
# resistance at 0.6 and capacitance at 0.8 brought the estimate within 4.3 ps
# of the extraction on average for the 457 leaves and 1.6 ps for the tiles
# (22 ps standard deviation per leaf). The balance reads only clock
# arrivals, and the slack reported at the end reads the same scaled wires.
set platform_rc [read [open $::env(PLATFORM_DIR)/setRC.tcl]]
set scaled 0
foreach {line layer resistance capacitance} [regexp -all -inline -line \
    {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)$} $platform_rc] {
  set_layer_rc -layer $layer -resistance [expr {0.6 * $resistance}] -capacitance [expr {0.8 * $capacitance}]
  incr scaled
}
if {$scaled != 6} {
  utl::error FLW 962 "Expected the platform's RC of M2 to M7, found $scaled layers."
}
estimate_parasitics -global_routing
sta::worst_slack_cmd max

source [file join [file dirname [info script]] .. common clock_balance.tcl]

# Tile insertion delay at the slow corner, in ps
set tile_latency [string trim [read [open $::env(TILE_LATENCY)]]]
if {![string is double -strict $tile_latency]} {
  utl::error FLW 960 "No tile latency in $::env(TILE_LATENCY)."
}
if {$tile_latency < 1e-6} {
  set tile_latency [expr {$tile_latency * 1e12}]
}

# The clock that reaches a pin at the slow corner
proc pin_clock {pin} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set clock ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} {
      break
    }
  }
  $paths finish
  return $clock
}

# Leaves of core_clk and axi_clk, whose edges coincide: nets from a tree
# buffer to register clock pins alone. Left out, the AXI registers missed
# setup by up to 154 ps from core_clk once its leaves were delayed (trial on
# run top-9).
set leaves {}
set skipped 0
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set registers {}
  set other 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers [sta::find_pin "[$inst getName]/CLK"]
    } elseif {![string match clkload* [$inst getName]]} {
      set other 1
    }
  }
  if {![llength $registers]} {
    continue
  }
  if {[pin_clock [lindex $registers 0]] ni {core_clk axi_clk}} {
    continue
  }
  if {$other} {
    incr skipped
    continue
  }
  lappend leaves [list [$net getName] [list [[$driver getInst] findITerm A]] $registers 0]
}

# SRAMs at their clock pins, each behind a buffer of its own
set srams {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set driver [[[$inst findITerm clk] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match sram_clock_buffer* [[$driver getInst] getName]]} {
    utl::error FLW 962 "SRAM [$inst getName] has no clock buffer of its own."
  }
  lappend srams [list [$inst getName] [list [[$driver getInst] findITerm A]] \
    [list [sta::find_pin "[$inst getName]/clk"]] 0]
}

# Tiles at their pins plus their insertion delay
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "erft_tile"} {
    lappend tiles [list [$inst getName] [list [$inst findITerm clk]] \
      [list [sta::find_pin "[$inst getName]/clk"]] $tile_latency BUFx12_ASAP7_75t_L]
  }
}
if {[llength $tiles] != 8} {
  utl::error FLW 961 "Expected 8 tiles on the clock, found [llength $tiles]."
}

# Target: the arrival that 90% of the top's registers reach, weighting each
# leaf by its registers, or the latest tile if that is later
set arrivals {}
set registers 0
foreach leaf $leaves {
  set pins [lindex $leaf 2]
  set mean [clock_group_mean $pins slow 0]
  lappend arrivals [list $mean [llength $pins]]
  incr registers [llength $pins]
}
set count 0
set target ""
foreach entry [lsort -real -index 0 $arrivals] {
  incr count [lindex $entry 1]
  if {$count >= 0.9 * $registers} {
    set target [lindex $entry 0]
    break
  }
}
foreach tile $tiles {
  set target [expr {max($target, [clock_group_mean [lindex $tile 2] slow $tile_latency])}]
}
puts [format "Clock routed: %d leaves of core_clk and axi_clk with %d registers (%d leaves with other loads left alone), target %.1f ps" \
  [llength $leaves] $registers $skipped $target]

# The eye monitor's first stage, its clock gate included, takes its clock
# 40 ps after the target (useful skew). It takes the monitor outputs of every
# tile through a select spread along the strip. On run top-14's routed layout
# (flow's extraction, SS) its registers' late clock arrival was 693.6 ps
# against the target of 728.8 ps (this balance's estimate: 710.9 ps), their
# early arrival 613.9 ps, and the stage missed setup by 73.5 ps from
# u_eye_monitor.tile_select[6] and by 42.6 ps at the gate's enable from tile
# 7's monitor_valid, while the paths that it launches had 593 ps to spare.
# The offset is kept small because the specification holds every register
# within 30 ps of the common mean, which flat timing reads midway between
# early and late arrival, and this branch's early arrival lies 80 ps before
# its late one. The estimate read the branch 17 ps late against the
# extraction, so 40 ps here should move it about 58 ps on the routed layout.
# flat_timing.sh judges the result. A probe with 100 ps on top-14's tree put
# the late arrival at 833.0 ps (estimate).
set stage1_gate u_eye_monitor.u_stage1_gate.gate
set stage1_branch [lsearch -inline -exact -index 0 [clock_gate_branches] $stage1_gate]
if {$stage1_branch eq "" || ![llength [lindex $stage1_branch 1]]} {
  utl::error FLW 963 "No registers behind the clock gate $stage1_gate."
}
lset stage1_branch 3 -40
puts "Clock routed: [llength [lindex $stage1_branch 2]] registers behind $stage1_gate, 40 ps after the target"

set ::clock_balance_prefix clock_routed_balance
set ::clock_balance_target $target
set ::clock_balance_routed 1
balance_clock_branches [concat $leaves $srams $tiles [list $stage1_branch]] slow BUFx2_ASAP7_75t_L 6

# Hold and setup at both corners after the change, for the record
foreach corner [sta::scenes] {
  set scene [sta::find_scene $corner]
  puts [format "Clock routed %s: setup %.1f ps, hold %.1f ps" $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -digits 1
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay min -digits 1
global_connect
check_placement -verbose
write_db $results/$::env(CLOCK_ROUTED_TO)
