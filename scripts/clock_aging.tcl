# End-of-life skew between parked and running clock branches at one corner (run by scripts/clock_aging.py)

set fraction $::env(AGING_FRACTION)
set corner $::env(AGING_CORNER)
set sdc $::env(AGING_SDC)
set reports $::env(AGING_REPORTS)
set extra_libraries $::env(AGING_LIBERTY)
set focus_patterns $::env(AGING_FOCUS)
set odb $::env(AGING_ODB)
set netlist $::env(AGING_NETLIST)
set spef $::env(AGING_SPEF)
set design $::env(AGING_DESIGN)
set platform $::env(FLOW_HOME)/platforms/asap7

# A missing or unreadable input ends the run
proc stop {text} {
  puts "FAIL: $text"
  puts "clock aging $::corner: stopped"
  exit 1
}

# Runs a reader and stops on a Tcl error or on any warning or error it prints
proc read_clean {what args} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $args} result]
  set said [sta::redirect_string_end]
  if {$status} {
    stop "$what: $result"
  }
  foreach line [split $said \n] {
    if {[regexp {^(\[)?(Warning|Error|WARNING|ERROR)} $line]} {
      stop "$what: $line"
    }
  }
  return $result
}

# Inputs
set inputs [list $sdc $platform/config.mk {*}$extra_libraries]
if {$odb ne ""} {
  lappend inputs $odb
} else {
  lappend inputs $netlist $spef
}
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    stop "missing or empty input $file"
  }
}

# Liberty of the corner, every Vt, as the platform lists it
set kit [dict get {slow WC typical TC fast BC} $corner]
set config [string map [list "\\\n" " "] [read [set stream [open $platform/config.mk]]]]
close $stream
if {![regexp -line "^export\\s+${kit}_NLDM_LIB_FILES_T\\s*=(.*)$" $config -> templates]} {
  stop "${kit}_NLDM_LIB_FILES_T not found in $platform/config.mk"
}
set libraries {}
foreach vt {L R SL} {
  foreach template $templates {
    lappend libraries [string map [list {$(LIB_DIR)} $platform/lib/NLDM PLACEHOLDER $vt] $template]
  }
}
lappend libraries {*}$extra_libraries
suppress_msg 1212

# The sequential cells' files as sign-off reads their clock gates, whose
# CLK to GCLK arc the kit's view closes where SE is held at 1 (shift and
# capture): copies by flow/common/icg_libs.sh
set icg_root [file normalize [file join [file dirname [info script]] ..]]
if {[catch {exec $icg_root/flow/common/icg_libs.sh $icg_root/build/flat_timing/lib_icg {*}$libraries} mapped]} {
  stop "flow/common/icg_libs.sh: $mapped"
}
set libraries [split [string trim $mapped] "\n"]

foreach library $libraries {
  if {![file readable $library]} {
    stop "missing Liberty $library"
  }
  read_clean "Liberty [file tail $library]" read_liberty $library
}

# Design and parasitics
if {$odb ne ""} {
  read_clean "database" read_db $odb
  source $platform/setRC.tcl
  set parasitics "placement estimate"
} else {
  read_clean "netlist" read_verilog $netlist
  sta::redirect_string_begin
  set status [catch {link_design $design} linked]
  set said [sta::redirect_string_end]
  if {$status || !$linked} {
    stop "link: link_design $design: $linked [string trim $said]"
  }
  foreach line [split $said \n] {
    if {[regexp {^(Warning|Error)} $line] && ![regexp {module (TAPCELL|FILLER|DECAP)\w* not found} $line]} {
      stop "link: $line"
    }
  }
  read_clean "SPEF" read_spef $spef
  set parasitics [file tail $spef]
}

puts "design [current_design]"

# Constraints
# The SDC's global late cell derate is kept from its own command, because an
# instance derate replaces the global one in the timer instead of scaling it.
set ::late_cell_derate 1.0
rename set_timing_derate ::aging_set_timing_derate
proc set_timing_derate {args} {
  set words [lsearch -all -inline -not -glob $args -*]
  if {[llength $words] == 1 && "-late" in $args && "-data" ni $args
      && ("-cell_delay" in $args || ("-net_delay" ni $args && "-cell_check" ni $args))} {
    set ::late_cell_derate [lindex $words 0]
  }
  uplevel 1 [list ::aging_set_timing_derate {*}$args]
}
set ::clock_tree_built 1
read_clean "SDC [file tail $sdc]" read_sdc $sdc
rename set_timing_derate {}
rename ::aging_set_timing_derate set_timing_derate
set_propagated_clock [all_clocks]
if {$odb ne ""} {
  estimate_parasitics -placement
}

# Annotation of every driver with loads
if {$odb eq ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set list ""
  set unannotated {}
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set list unannotated
    } elseif {[regexp {^Found \d+ partially unannotated} $line]} {
      set list partial
    } elseif {[regexp {^\s+(\S+)\s*$} $line -> name] && $list ne ""} {
      if {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
      } else {
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
      }
      if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} {
        lappend unannotated $name
      }
    } elseif {[string trim $line] ne ""} {
      stop "report_parasitic_annotation: unparsed line '$line'"
    }
  }
  if {$list eq ""} {
    stop "report_parasitic_annotation printed no count"
  }
  if {[llength $unannotated]} {
    stop "[llength $unannotated] drivers with loads have no parasitics in the SPEF, first [lindex $unannotated 0]"
  }
}

# Clock latency of a rise at a pin, late, from the clock's source edge: {edge ps}
proc latency {pin {rf rise}} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $rf max]
  if {$path eq "NULL"} {
    return ""
  }
  if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) \(clock prop} [$path tag] -> clock mark]} {
    return ""
  }
  set edge [expr {$mark eq "^" ? "rise" : "fall"}]
  list $edge [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
}

proc is_repeater {inst} {
  set cell [$inst liberty_cell]
  expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}
}

proc output_pins {inst} {
  get_pins -quiet -of_objects $inst -filter "direction==output"
}

# Registers and their branches
# A register sits on a parked branch when its clock pin is reached from a
# clock gate through buffers and inverters only, and on a running one
# otherwise.
set clock_pins [all_registers -clock_pins]
if {![llength $clock_pins]} {
  stop "no register has a clock pin"
}
foreach pin $clock_pins {
  set is_clock_pin([get_full_name $pin]) 1
}

set gates [get_cells -quiet -hierarchical -filter "ref_name=~ICG*"]
if {![llength $gates]} {
  stop "no clock gate (ICG*) in the design"
}

set branch_of [dict create]
set gated_cells {}
set gate_rows {}
foreach gate $gates {
  set name [get_full_name $gate]
  set gate_clock [get_pins -of_objects $gate -filter "lib_pin_name==CLK"]
  set tree [list $gate]
  set sinks {}
  set frontier [output_pins $gate]
  while {[llength $frontier]} {
    set next {}
    foreach driver $frontier {
      set net [$driver net]
      if {$net eq "NULL"} continue
      foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set inst [$load instance]
        if {[info exists is_clock_pin([get_full_name $load])]} {
          lappend sinks $load
          dict set branch_of [get_full_name $inst] $name
        } elseif {[is_repeater $inst]} {
          lappend tree $inst
          lappend next {*}[output_pins $inst]
        }
      }
    }
    set frontier $next
  }
  lappend gated_cells {*}$tree
  lappend gate_rows [list $name $gate_clock $tree $sinks]
}

set running {}
set gated {}
foreach pin $clock_pins {
  set inst [$pin instance]
  if {[dict exists $branch_of [get_full_name $inst]]} {
    lappend gated $inst
  } else {
    lappend running $inst
  }
}
if {![llength $gated] || ![llength $running]} {
  stop "[llength $running] registers on running branches and [llength $gated] on parked ones, nothing to compare"
}

# Worst slack between the two sets, both ways: {slack endpoint startpoint}
proc worst {from to side} {
  set paths [find_timing_paths -from $from -to $to -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return {}
  }
  set path [lindex $paths 0]
  list [format %.1f [sta::time_sta_ui [$path slack]]] [get_full_name [$path pin]] \
    [get_full_name [[[$path path] start_path] pin]]
}

proc branch {pin_name} {
  set inst [file dirname $pin_name]
  if {[dict exists $::branch_of $inst]} {
    return "parked ([dict get $::branch_of $inst])"
  }
  return running
}

proc measure {} {
  set found {}
  foreach {label from to} [list running->parked $::running $::gated parked->running $::gated $::running] {
    foreach {check side} {hold min setup max} {
      dict set found $label,$check [worst $from $to $side]
    }
  }
  foreach pattern $::focus_patterns {
    set pins [get_pins -quiet $pattern]
    foreach {check side} {hold min setup max} {
      set paths [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -sort_by_slack]
      set path [lindex $paths 0]
      dict set found focus:$pattern,$check [expr {[llength $paths] ? [list \
        [format %.1f [sta::time_sta_ui [$path slack]]] [get_full_name [$path pin]] \
        [get_full_name [[[$path path] start_path] pin]]] : {}}]
    }
  }
  return $found
}

foreach pattern $focus_patterns {
  if {![llength [get_pins -quiet $pattern]]} {
    stop "focus pattern $pattern matches no pin"
  }
}

# Fresh, with the clock path from each gate's clock input to its registers
set fresh [measure]
set before {}
foreach row $gate_rows {
  lassign $row name gate_clock tree sinks
  set start [latency $gate_clock]
  set after_gate {}
  foreach sink $sinks {
    set end [latency $sink]
    if {$end eq "" || $start eq ""} {
      stop "no clock arrival at [get_full_name $sink] or at the gate $name"
    }
    set start_edge [latency $gate_clock [lindex $end 0]]
    lappend after_gate [expr {[lindex $end 1] - [lindex $start_edge 1]}]
    dict set before [get_full_name $sink] [lindex $end 1]
  }
  dict set delays $name $after_gate
}

# Aged: each parked branch's cells, the gate included, are late by the
# fraction on top of the SDC's own late derate. Early delays and wires stay
# fresh, which is the worst case for the checks on the other side.
set aged_derate [expr {$late_cell_derate * (1.0 + $fraction)}]
set_timing_derate -late -clock -cell_delay $aged_derate $gated_cells
set aged [measure]

# Reports
set stream [open $reports/aging.rpt w]
puts $stream "Clock aging, corner $corner"
puts $stream ""
puts $stream "Design      [expr {$odb ne "" ? $odb : $netlist}]"
puts $stream "Parasitics  $parasitics"
puts $stream "SDC         $sdc"
puts $stream "Liberty     [llength $libraries] files (${kit}_NLDM_LIB_FILES_T, L R SL[expr {[llength $extra_libraries] ? ", [join [lmap l $extra_libraries {file tail $l}] {, }]" : ""}]; [llength [lsearch -all $libraries */lib_icg/*]] sequential ones as sign-off reads their clock gates, flow/common/icg_libs.sh)"
puts $stream [format "Aging       %.3f of the parked cells' delay, late derate %.4f on %d cells (SDC's own %.4f)" \
  $fraction $aged_derate [llength $gated_cells] $late_cell_derate]
puts $stream "Registers   [llength $running] running, [llength $gated] parked behind [llength $gates] gates"
puts $stream ""
puts $stream [format "%-50s %6s %6s %9s %9s %9s" gate cells sinks "max (ps)" "mean (ps)" "shift (ps)"]
set all_delays {}
set all_shifts {}
foreach row $gate_rows {
  lassign $row name gate_clock tree sinks
  set values [dict get $delays $name]
  set shifts {}
  foreach sink $sinks {
    lappend shifts [expr {[lindex [latency $sink] 1] - [dict get $before [get_full_name $sink]]}]
  }
  if {![llength $values]} {
    puts $stream [format "%-50s %6d %6d %9s %9s %9s" $name [llength $tree] 0 - - -]
    puts "gate $name cells [llength $tree] sinks 0"
    continue
  }
  set maximum [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set shift [tcl::mathfunc::max {*}$shifts]
  lappend all_delays {*}$values
  lappend all_shifts {*}$shifts
  puts $stream [format "%-50s %6d %6d %9.1f %9.1f %9.1f" $name [llength $tree] [llength $sinks] $maximum $mean $shift]
  puts [format "gate %s cells %d sinks %d max %.1f mean %.1f shift %.1f" $name [llength $tree] [llength $sinks] \
    $maximum $mean $shift]
}
if {![llength $all_delays]} {
  stop "no clock gate drives a register"
}
puts [format "after gate: max %.1f mean %.1f shift max %.1f" [tcl::mathfunc::max {*}$all_delays] \
  [expr {[tcl::mathop::+ {*}$all_delays] / [llength $all_delays]}] [tcl::mathfunc::max {*}$all_shifts]]
puts $stream ""
puts $stream [format "%-32s %-6s %9s %9s  %s" paths check fresh aged "worst aged endpoint (its branch) from start (its branch)"]
dict for {key value} $aged {
  lassign [split $key ,] label check
  lassign [dict get $fresh $key] fresh_slack
  lassign $value aged_slack endpoint startpoint
  if {$aged_slack eq ""} {
    puts $stream [format "%-32s %-6s %9s %9s  none" $label $check - -]
    puts "slack $label $check none"
    continue
  }
  puts $stream [format "%-32s %-6s %9s %9s  %s (%s) from %s (%s)" $label $check $fresh_slack $aged_slack \
    $endpoint [branch $endpoint] $startpoint [branch $startpoint]]
  puts "slack $label $check fresh $fresh_slack aged $aged_slack endpoint $endpoint"
}
close $stream

set stream [open $reports/branches.txt w]
puts $stream "# register branch"
foreach inst $running {
  puts $stream "[get_full_name $inst] running"
}
foreach inst $gated {
  puts $stream "[get_full_name $inst] [dict get $branch_of [get_full_name $inst]]"
}
close $stream

sta::redirect_file_begin $reports/paths.rpt
report_checks -from $running -to $gated -path_delay min -digits 1 -format full_clock_expanded
report_checks -from $gated -to $running -path_delay max -digits 1 -format full_clock_expanded
sta::redirect_file_end

puts "clock aging $corner: done"
