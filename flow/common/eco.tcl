# Timing and slew ECO on a routed level
#
# Reads the flow's routed database, extracts it, and repairs what remains:
# slew and capacitance (ECO_DESIGN), setup (ECO_SETUP), then hold. Only new
# and resized cells move, and only the nets whose pins changed or moved are
# routed again, or with ECO_REROUTE_ALL every net from its global route by the
# flow's detailed routing. The result is a database of the eco variant, which
# the flow then finishes and streams out as usual.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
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
extract_corners $out/eco_before.spef
report_slack before

# Cells as they stand
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Setup, then hold with delay cells, the other cells fixed in place
# With ECO_REROUTE_ALL every signal net is routed again from new global
# routes.
set reroute_all [expr {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL)}]
remove_fillers
source $::env(FASTROUTE_TCL)
if {!$reroute_all} {
  global_route -start_incremental
}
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

# Nets whose pins changed or moved lose their wires, or every net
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
if {$reroute_all} {
  foreach net [$block getNets] {
    if {!([$net isSpecial] || [$net getSigType] in {POWER GROUND})} {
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
puts "ECO: $new_cells cells added, [dict size $touched] nets to route again"

# With every net to route again, the flow's own detailed routing takes over
# from the global routes, so that the wires come out as in the base run.
# Run tile-6's ECO routed here left three M2 wires that the GDS lost.
if {$reroute_all} {
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
  write_db $out/5_1_grt.odb
  write_sdc -no_timestamp $out/5_1_grt.sdc
  exit
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "ECO left unrouted nets"
}

# Fill and supplies again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_corners $out/eco_after.spef
report_slack after

write_db $out/5_route.odb
write_sdc -no_timestamp $out/5_route.sdc
