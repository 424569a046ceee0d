# Timing and slew ECO on a routed level
#
# Reads the flow's routed database, extracts it, and repairs what remains:
# slew and capacitance (ECO_DESIGN), setup (ECO_SETUP), then hold. Only new
# and resized cells move, and only the nets whose pins changed or moved are
# routed again. The result is a database of the eco variant, which the flow
# then finishes and streams out as usual.
#
# A session can instead start from a routed database of an earlier session
# (ECO_FROM) with the constraints of one mode (ECO_SDC), and write its result
# under another name (ECO_TO, 5_route unless set): a level whose test modes
# time paths that the flow's constraints leave out repairs hold in each of
# them, a session a mode, since one constraints file read over another adds to
# it.
#
# A route that stops or leaves markers is started again in a new session:
# the router keeps its own copy of the design between calls, and in run
# top-21's ECO a second route in the session that had stopped on DRT-1231
# began with 4,070 markers and ended with 427 that no pass moved. The session
# gives every net back the wire that it had before the route, drops the wires
# of the nets that the router named (DRT-1231, DRT-0206 or a marker), and
# writes that database with the round's number as ECO_RESULTS/eco_restart.odb
# and .tcl. The make rule then runs the script again with ECO_RESUME set to
# that name's stem, which routes the round and goes on with the next. With
# ECO_FULL_ROUTE set as well, that session destroys every signal net's wire
# and routes the whole level as the flow's detailed route does (the guides
# stand in the database), and stops on any marker.

source $::env(SCRIPTS_DIR)/load.tcl
set resume [expr {[info exists ::env(ECO_RESUME)] && $::env(ECO_RESUME) ne ""}]
if {$resume || [info exists ::env(ECO_FROM)]} {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db {*}[hier_options] [expr {$resume ? "$::env(ECO_RESUME).odb" : $::env(ECO_FROM)}]
  set ::clock_tree_built 1
  read_sdc [expr {[info exists ::env(ECO_SDC)] ? $::env(ECO_SDC) : "$::env(RESULTS_DIR)/5_route.sdc"}]
  source $::env(PLATFORM_DIR)/setRC.tcl
} else {
  load_design 5_route.odb 5_route.sdc
}
set eco_to [expr {[info exists ::env(ECO_TO)] ? $::env(ECO_TO) : "5_route"}]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set out $::env(ECO_RESULTS)
file mkdir $out

# Extraction reorders every net's wire (odb::orderWires) into paths that run
# on through their vias. A detailed route over reordered wires found 391,584
# violations at 30% of its first pass for a one-buffer change on the tile,
# so each wire is kept as the router wrote it and put back after. Run
# tile-6's GDS lost M2 wires where a path ran on after a via, which is the
# form that extraction writes.
define_process_corner -ext_model_index 0 X
proc extract_corners {spef} {
  set block [ord::get_db_block]
  set kept {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set copy [odb::dbWire_create $block]
      $copy append $wire
      dict set kept $net $copy
    }
  }

  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner [sta::scenes] {
    read_spef -corner $corner $spef
  }

  dict for {net copy} $kept {
    odb::dbWire_destroy [$net getWire]
    $copy attach $net
  }
}

proc report_slack {label} {
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    puts [format "ECO %s %s: setup %.1f ps, hold %.1f ps" $label $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  }
}

# Parasitics of the routed wires
if {!$resume} {
  extract_corners $out/eco_before.spef
  report_slack before
}

# A level's own view for the repairs, set once the design, its constraints
# and its parasitics are read (ECO_LOAD_TCL, where set): the top's func
# session ages its parked clock branches there (flow/erft_dfe/eco_aging.tcl).
if {[info exists ::env(ECO_LOAD_TCL)] && $::env(ECO_LOAD_TCL) ne ""} {
  source $::env(ECO_LOAD_TCL)
  if {!$resume} {
    report_slack "before, in the repairs' view"
  }
}

# Clock nets lose their non-default rule
# Routed again as it stands, with no cell changed, run tile-8's routed tile
# showed 223 markers after one pass, every one M1 or M2 spacing between a
# clock net and a rail under the rule's double spacing, and none with the
# rule cleared. Sign-off holds those nets to the LEF's spacing.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Detailed routing, one pass at a time. The stock schedule's first three
# passes each sweep the whole die, since on a routed database they route
# only the nets without wires but still visit every region (40 minutes a
# pass on the tile at 2 threads). One such pass is taken here, then passes
# that repair only around markers, as the stock schedule's from its fourth.
proc route_eco {} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 -single_step_dr
  drt::step_dr 7 0 3 8 0 8 0.95 3 1
  foreach {drc_cost fixed_cost} {8 16 16 24} {
    foreach offset {0 -1 -2 -3 -4 -5 -6} {
      drt::step_dr 7 $offset 8 $drc_cost 32 $fixed_cost 0.95 0 0
    }
  }
  drt::step_end
}

# This stage's log, which the flow's run target writes through tee
proc stage_log_path {} {
  if {![info exists ::env(RUN_LOG_NAME_STEM)]} {
    return ""
  }
  return $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
}
proc stage_log_size {} {
  set path [stage_log_path]
  if {$path eq "" || ![file exists $path]} {
    return 0
  }
  return [file size $path]
}
proc stage_log_since {start} {
  set path [stage_log_path]
  if {$path eq "" || ![file exists $path]} {
    error "ECO: no stage log to read the router's messages from"
  }
  set log [open $path]
  seek $log $start
  set text [read $log]
  close $log
  return $text
}

proc worst_slack_ps {kind} {
  set worst ""
  foreach corner [sta::scenes] {
    set slack [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $corner] $kind]}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# One round: repair on the parasitics that stand, legalise the new and
# resized cells, route again the nets that they touch, fill, and extract.
# The repair reads no parasitics for the nets that it changes
# (EST-0027), so a round's own estimate is not its result: run top-17's
# repair reached +0.7 ps of setup at SS on its estimate and -35.0 ps after
# its route, on a path whose new slew buffer drove a fanout-12 buffer. A
# further round repairs on the extraction of the routed round, and runs while
# setup (where ECO_SETUP is set) or hold misses after the route, up to
# ECO_ROUNDS rounds (1 unless set).
set ::fastroute_read 0
proc eco_round {round} {
  global block
  # Cells as they stand
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  # Setup, then hold with delay cells, the other cells fixed in place
  remove_fillers
  if {!$::fastroute_read} {
    uplevel #0 [list source $::env(FASTROUTE_TCL)]
    set ::fastroute_read 1
  }
  global_route -start_incremental
  if {$::env(ECO_DESIGN)} {
    repair_design -slew_margin 20 -cap_margin 20 -verbose
  }
  if {$::env(ECO_SETUP)} {
    repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
  }
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 5 -verbose

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets whose pins changed or moved lose their wires
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master location
      if {$master eq [[$inst getMaster] getName] && $location eq [$inst getLocation]} {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set new_cells 0
  foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
      incr new_cells
    }
  }
  puts "ECO round $round: $new_cells cells added, [dict size $touched] nets to route again"

  global_route -end_incremental

  # A repair that changed nothing leaves the route as it was, since a routing
  # pass on the routed top visits the whole die: in run top-10's ECO the first
  # pass took 20 minutes for a fifth of it at 4 threads.
  if {$new_cells == 0 && [dict size $touched] == 0} {
    puts "ECO round $round: no cell changed, the route stands"
  } else {
    eco_route $round
  }
  eco_finish $round
}

# Writes the database for a new session's route of this round, with every
# net's wire from before the route except those of the nets in `dropped`
proc write_restart {round kept dropped reason} {
  global block
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[dict exists $kept $net] && ![dict exists $dropped [$net getName]]} {
      set copy [odb::dbWire_create $block]
      $copy append [dict get $kept $net]
      $copy attach $net
    }
  }
  foreach copy [dict values $kept] {
    odb::dbWire_destroy $copy
  }
  foreach net [dict values $dropped] {
    puts "ECO: [$net getName] loses its wire for the new session's route"
  }
  write_db $::out/eco_restart.odb
  set state [open $::out/eco_restart.tcl w]
  puts $state "set ::resume_round $round"
  close $state
  error "ECO route of round $round: $reason; [dict size $dropped] nets lose their wires, and the route starts again in a new session from $::out/eco_restart.odb"
}

proc find_net_named {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ ""} $name]]
  }
  return $net
}

# Routes the nets without wires and repairs around markers. The router can
# stop with DRT-1231 on a pin of a net that the ECO did not touch, whose old
# wire then blocks its only access, or with DRT-0206 (run top-10's ECO:
# "checkConnectivity break, net core_clk") on a net whose old and new wires
# did not join; it can also end with markers. Each case goes to a new session
# (write_restart), up to ECO_RESTARTS times (the make rule counts them), and then to a
# session that routes the whole level (ECO_FULL_ROUTE).
proc route_full {} {
  global block
  set wires 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr wires
    }
  }
  puts "ECO: $wires wires destroyed, every signal net is routed again"
  set args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1]
  if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
    lappend args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  }
  detailed_route {*}$args
}

proc eco_route {round} {
  global block
  if {[info exists ::env(ECO_FULL_ROUTE)] && $::env(ECO_FULL_ROUTE) eq "1"} {
    route_full
    set drc_report $::env(REPORTS_DIR)/5_eco_drc.rpt
    if {![file exists $drc_report]} {
      error "ECO whole route wrote no $drc_report"
    }
    set report [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $report]]
    close $report
    if {$markers > 0} {
      error "ECO whole route left $markers violations, see $drc_report"
    }
    if {![design_is_routed]} {
      error "ECO whole route left unrouted nets"
    }
    puts "ECO round $round: routed whole"
    return
  }
  set kept {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set copy [odb::dbWire_create $block]
      $copy append $wire
      dict set kept $net $copy
    }
  }
  set log_start [stage_log_size]
  utl::teeStringBegin
  set failed [catch route_eco message]
  set route_log [utl::teeStringEnd]
  if {$failed} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    # The router prints the DRT-0206 line on standard output, not through the
    # logger, so it is read from this stage's log file.
    set breaks [regexp -all -inline {checkConnectivity break, net (\S+)} [stage_log_since $log_start]]
    if {![llength $pins] && ![llength $breaks]} {
      error "ECO route stopped: $message"
    }
    set dropped {}
    foreach {line name} $breaks {
      set net [find_net_named $name]
      if {$net eq "NULL"} {
        error "ECO route stopped on a break in $name, which names no net"
      }
      puts "ECO: $name did not connect"
      dict set dropped [$net getName] $net
    }
    foreach {line pin} $pins {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL"} {
        set iterm [$block findITerm [string map {\\ ""} $pin]]
      }
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "ECO route stopped at $pin, which names no connected pin"
      }
      puts "ECO: $pin has no access point"
      dict set dropped [[$iterm getNet] getName] [$iterm getNet]
    }
    write_restart $round $kept $dropped "the router stopped ($message)"
  }
  set drc_report $::env(REPORTS_DIR)/5_eco_drc.rpt
  if {![file exists $drc_report]} {
    error "ECO route wrote no $drc_report"
  }
  set report [open $drc_report]
  set text [read $report]
  close $report
  set markers [regexp -all -line {^\s*violation type:} $text]
  if {$markers > 0} {
    # The signal nets that the markers name
    set dropped {}
    foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
      # Split on blanks, not as a Tcl list, which would take the escapes
      # out of names such as stat_level\[8\]
      foreach source [regexp -all -inline {\S+} $sources] {
        if {![regexp {^net:(.+)$} $source -> name]} {
          continue
        }
        set net [find_net_named $name]
        if {$net eq "NULL"} {
          error "ECO route: a marker names $name, which names no net"
        }
        if {[$net getSigType] in {POWER GROUND}} {
          continue
        }
        dict set dropped [$net getName] $net
      }
    }
    file copy -force $drc_report $::out/eco_round${round}_drc.rpt
    write_restart $round $kept $dropped "$markers markers left ($::out/eco_round${round}_drc.rpt)"
  }
  foreach copy [dict values $kept] {
    odb::dbWire_destroy $copy
  }
  if {![design_is_routed]} {
    error "ECO left unrouted nets"
  }
  puts "ECO round $round: routed"
}

proc eco_finish {round} {
  # Fill and supplies again
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  extract_corners $::out/eco_round$round.spef
  report_slack "after round $round"
}

set rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 1}]
if {$resume} {
  # The round that a session before this one placed, routed again here
  source $::env(ECO_RESUME).tcl
  set round $::resume_round
  puts "ECO round $round: route from $::env(ECO_RESUME).odb"
  eco_route $round
  eco_finish $round
} else {
  set round 1
  eco_round $round
}
while {$round < $rounds && (($::env(ECO_SETUP) && [worst_slack_ps max] < 0) || [worst_slack_ps min] < 0)} {
  incr round
  eco_round $round
}
file copy -force $out/eco_round$round.spef $out/eco_after.spef
report_slack after

write_db $out/$eco_to.odb
write_sdc -no_timestamp $out/$eco_to.sdc
