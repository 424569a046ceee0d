# Flat timing across the levels at one mode and corner, in OpenSTA (run by scripts/flat_timing.sh)

set root [file normalize [file join [file dirname [info script]] ..]]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set tile_netlist $::env(FLAT_TILE_NETLIST)
set tile_spef $::env(FLAT_TILE_SPEF)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set flat [expr {$top_netlist ne ""}]
set design [expr {$flat ? "erft_dfe" : "erft_tile"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set tiles 8
set skew_limit 30.0

set failures {}
set passes {}

proc check {ok text} {
  if {$ok} {
    lappend ::passes $text
  } else {
    lappend ::failures $text
  }
}

# A missing or unreadable input ends the run
proc stop {text} {
  puts "FAIL: $text"
  puts "flat timing $::design $::mode $::corner: stopped"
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
    if {[regexp {^(Warning|Error)} $line]} {
      stop "$what: $line"
    }
  }
  return $result
}

# Inputs
set sdc $root/constraints/$design/$mode.sdc
set inputs [list $sdc $tile_netlist $tile_spef $platform/config.mk]
if {$flat} {
  lappend inputs $top_netlist $top_spef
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
lappend libraries $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeram_256x64.lib

# The sequential cells' files as sign-off reads their clock gates, whose
# CLK to GCLK arc the kit's view closes where SE is held at 1 (shift and
# capture): copies by flow/common/icg_libs.sh
if {[catch {exec $root/flow/common/icg_libs.sh $root/build/flat_timing/lib_icg {*}$libraries} mapped]} {
  stop "flow/common/icg_libs.sh: $mapped"
}
set libraries [split [string trim $mapped] "\n"]

# The kit's Liberty has output-pin timing groups, which the platform silences too
suppress_msg 1212
foreach library $libraries {
  if {![file readable $library]} {
    stop "missing Liberty $library"
  }
  read_clean "Liberty [file tail $library]" read_liberty $library
}

# Netlists, linked flat
read_clean "tile netlist" read_verilog $tile_netlist
if {$flat} {
  read_clean "top netlist" read_verilog $top_netlist
}

# Physical-only cells have no Liberty and stay black boxes. Any other cell
# that is missing from the Liberty is a link error.
set physical {^(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(L|R|SL)$}
sta::redirect_string_begin
set status [catch {link_design $design} linked]
set said [sta::redirect_string_end]
if {$status || !$linked} {
  stop "link: link_design $design: $linked [string trim $said]"
}
foreach line [split $said \n] {
  if {[regexp {^(Warning|Error)} $line]
      && !([regexp {module (\S+) not found} $line -> cell] && [regexp $physical $cell])} {
    stop "link: $line"
  }
}
set physical_only 0
foreach inst [get_cells -hierarchical *] {
  if {![$inst is_leaf] || [$inst liberty_cell] ne "NULL"} continue
  set cell [[$inst cell] name]
  if {[regexp $physical $cell]} {
    incr physical_only
  } else {
    stop "link: [get_full_name $inst] is a $cell, which no Liberty defines"
  }
}
if {$flat} {
  for {set tile 0} {$tile < $tiles} {incr tile} {
    set inst [get_cells -quiet "g_tile\[$tile\].u_tile"]
    if {![llength $inst] || [[$inst cell] name] ne "erft_tile" || [$inst is_leaf]} {
      stop "link: g_tile\[$tile\].u_tile is not linked to the tile's netlist"
    }
  }
}

# Parasitics
# The netlist's escaped name \g_tile[3].u_tile is g_tile[3].u_tile to the
# timer, so -path needs the brackets quoted from Tcl only.
set start [clock seconds]
if {$flat} {
  read_clean "top SPEF" read_spef $top_spef
  for {set tile 0} {$tile < $tiles} {incr tile} {
    read_clean "tile $tile SPEF" read_spef -path "g_tile\[$tile\].u_tile" $tile_spef
  }
} else {
  read_clean "tile SPEF" read_spef $tile_spef
}
set spef_seconds [expr {[clock seconds] - $start}]

# Constraints, against the built tree
set ::clock_tree_built 1
cd $root
read_clean "SDC [file tail $sdc]" read_sdc $sdc
set_propagated_clock [all_clocks]

# Clock gates held open by test_mode
# OpenSTA disables the CLK to GCLK arc of an ICG whose test enable is held at
# 1, so in shift and capture every register behind a gate would go unclocked
# and untimed. Such a gate gets its test enable held at 0 here instead, with
# its enable left free and false-pathed, which times the same arcs. The SDC
# has been read and checked by now, so the timer's warning that the held value
# differs from the propagated one is silenced.
set held_open {}
foreach gate [get_cells -quiet -hierarchical -filter "ref_name=~ICG*"] {
  set test_enable [get_pins -of_objects $gate -filter "lib_pin_name==SE"]
  if {[sta::pin_sim_logic_value $test_enable] eq "1"} {
    lappend held_open $gate
  }
}
if {[llength $held_open]} {
  suppress_msg 1521
  set_case_analysis 0 [get_pins -of_objects $held_open -filter "lib_pin_name==SE"]
  set_false_path -to [get_pins -of_objects $held_open -filter "lib_pin_name==ENA"]
}

# Annotation
# A driver whose net has no load (an unused input port) is never in the
# SPEF, so it is left out of the count.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set list ""
set unannotated {}
set partial {}
set floating {}
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated} $line]} {
    set list unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated} $line]} {
    set list partial
  } elseif {[regexp {^\s+(\S+)\s*$} $line -> name] && $list ne ""} {
    if {$list eq "unannotated"} {
      if {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
      } else {
        set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
      }
      set loads {}
      if {[llength $net] && $net ne "NULL"} {
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction==input"] \
          [get_ports -quiet -of_objects $net -filter "direction==output"]]
      }
      if {![llength $loads]} {
        lappend floating $name
        continue
      }
    }
    lappend $list $name
  } elseif {[string trim $line] ne ""} {
    stop "report_parasitic_annotation: unparsed line '$line'"
  }
}
if {$list eq ""} {
  stop "report_parasitic_annotation printed no count"
}
check [expr {[llength $unannotated] == 0}] \
  "[llength $unannotated] unannotated drivers with loads[expr {[llength $unannotated] ? ", first [lindex $unannotated 0]" : ""}]"
check [expr {[llength $partial] == 0}] \
  "[llength $partial] partially annotated drivers[expr {[llength $partial] ? ", first [lindex $partial 0]" : ""}]"

# Slack
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
foreach {side wns tns} [list setup $setup_wns $setup_tns hold $hold_wns $hold_tns] {
  if {$wns > 1e20} {
    check 0 "$side: no constrained path"
  } else {
    check [expr {$wns >= 0}] [format "%s WNS %.1f ps, TNS %.1f ps" $side $wns $tns]
  }
}

# Hold between clocks
# In shift this gives each stagger-group boundary, whose launch and capture
# clocks differ by the groups' offset.
set clock_pairs {}
set clock_names [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach launch $clock_names {
  foreach capture $clock_names {
    if {$launch eq $capture} {
      continue
    }
    set ends [find_timing_paths -path_delay min -from [get_clocks $launch] -to [get_clocks $capture] \
      -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      continue
    }
    set end [lindex $ends 0]
    lappend clock_pairs [format "  %-10s %-10s %8.1f  %s" $launch $capture [sta::time_sta_ui [$end slack]] \
      [get_full_name [$end pin]]]
  }
}

# Clock arrival at every register
# Each register's arrival is taken midway between its early and late
# latency, so the OCV derates do not count as skew. SRAM clock pins are
# listed apart and left out of the means.
proc level_of {name} {
  if {[regexp {^g_tile\\?\[(\d+)\\?\]\.u_tile/} $name -> tile]} {
    return [list "tile $tile" [expr {$tile / 2}]]
  }
  return [list [expr {$::flat ? "top" : "tile"}] 0]
}

proc active_edge {pin} {
  set cell [[[$pin instance] liberty_cell] name]
  if {![info exists ::active($cell)]} {
    set ::active($cell) ""
    foreach edge [get_timing_edges -from $pin] {
      if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
        set ::active($cell) [[lindex [$edge timing_arcs] 0] from_edge_name]
      }
    }
  }
  return $::active($cell)
}

set latency [dict create]
set sram_pins {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set library [[[[$pin instance] liberty_cell] liberty_library] name]
  set edge [active_edge $pin]
  set vertex [lindex [$pin vertices] 0]
  set times {}
  set clock ""
  foreach side {min max} {
    if {$edge eq ""} break
    set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
    if {$path eq "NULL"} break
    if {![regexp {^\S+ \S+ \S+ (\S+) ([\^v]) \(clock (prop|ideal)\)} [$path tag] -> clock mark kind]} {
      stop "clock arrival at $name: unparsed tag '[$path tag]'"
    }
    if {$kind ne "prop"} {
      stop "clock $clock is ideal at $name"
    }
    set source [sta::find_clock $clock]
    lappend times [sta::time_sta_ui [expr {[$path arrival] - [$source time [expr {$mark eq "^" ? "rise" : "fall"}]]}]]
  }
  if {[llength $times] != 2} {
    lappend unclocked $name
    continue
  }
  set arrival [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
  if {![string match asap7sc7p5t_* $library]} {
    lappend sram_pins [list $name $clock $arrival]
    continue
  }
  dict lappend latency $clock [list $name {*}[level_of $name] $arrival]
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# min, mean, max, skew, count and the largest distance from a given mean
proc spread {values center} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set distance [expr {max($high - $center, $center - $low)}]
  list $low [mean $values] $high [expr {$high - $low}] [llength $values] $distance
}

set arrival_file $reports/registers.txt
set stream [open $arrival_file w]
puts $stream "# clock register level group arrival_ps"
dict for {clock registers} $latency {
  foreach register [lsort -real -index 3 $registers] {
    lassign $register name level group arrival
    puts $stream [format "%s %s {%s} %d %.2f" $clock $name $level $group $arrival]
  }
}
close $stream

set table {}
proc row {label values center} {
  lassign [spread $values $center] low average high skew count distance
  lappend ::table [format "  %-10s %9d %8.1f %8.1f %8.1f %8.1f %8.1f" $label $count $low $average $high $skew $distance]
}

# Clocks whose registers are held to the common mean
if {$mode eq "func"} {
  set checked [expr {[dict exists $latency core_clk] ? "core_clk" : ""}]
} elseif {$mode eq "capture"} {
  set checked [lsearch -all -inline -glob [dict keys $latency] test_clk*]
} else {
  set checked {}
}
if {$mode in {func capture}} {
  check [expr {[llength $checked] > 0}] "[expr {$mode eq "func" ? "core_clk reaches" : "the test clocks reach"}] registers in $mode"
  check [expr {[llength $unclocked] == 0}] \
    "[llength $unclocked] registers without a clock[expr {[llength $unclocked] ? ", first [lindex $unclocked 0]" : ""}]"
}

# The test clocks share their edges in capture, so their registers are held
# to one mean together, as are the groups in the macro.
set sets {}
dict for {clock registers} $latency {
  dict set sets $clock [list $clock $registers]
}
if {[llength $checked] > 1} {
  set together {}
  foreach clock $checked {
    lappend together {*}[dict get $latency $clock]
  }
  dict set sets [join $checked +] [list [join $checked +] $together]
  set checked [list [join $checked +]]
}

dict for {key entry} $sets {
  lassign $entry label registers
  set center [mean [lmap register $registers {lindex $register 3}]]
  lappend table "" "$label: [llength $registers] registers, common mean [format %.1f $center] ps"
  lappend table [format "  %-10s %9s %8s %8s %8s %8s %8s" level registers min mean max skew "from mean"]
  set levels {}
  set groups {}
  foreach register $registers {
    lassign $register name level group arrival
    dict lappend levels $level $arrival
    dict lappend groups $group $arrival
  }
  row all [lmap register $registers {lindex $register 3}] $center
  foreach level [lsort -dictionary [dict keys $levels]] {
    row $level [dict get $levels $level] $center
  }
  if {$flat} {
    foreach group [lsort -integer [dict keys $groups]] {
      row "group $group" [dict get $groups $group] $center
    }
  }
  if {$key in $checked} {
    set worst [lindex [lsort -real -decreasing -index 0 [lmap register $registers {
      list [expr {abs([lindex $register 3] - $center)}] [lindex $register 0]
    }]] 0]
    check [expr {[lindex $worst 0] <= $skew_limit}] [format "%s: farthest register %.1f ps from the common mean (%s), limit %.0f ps" \
      $label [lindex $worst 0] [lindex $worst 1] $skew_limit]
  }
}
if {[llength $sram_pins]} {
  lappend table "" "SRAM clock pins (not in the means)"
  foreach sram [lsort -index 0 $sram_pins] {
    lappend table [format "  %-50s %-10s %8.1f" {*}$sram]
  }
}

# Reports
set summary $reports/summary.rpt
set stream [open $summary w]
puts $stream "Flat timing of $design, mode $mode, corner $corner"
puts $stream ""
puts $stream "Tile netlist   $tile_netlist"
puts $stream "Tile SPEF      $tile_spef[expr {$flat ? " (on each of the $tiles tiles)" : ""}]"
if {$flat} {
  puts $stream "Top netlist    $top_netlist"
  puts $stream "Top SPEF       $top_spef"
}
puts $stream "SDC            $sdc"
puts $stream "Liberty        [llength $libraries] files, [file dirname [lindex $libraries 0]] (${kit}_NLDM_LIB_FILES_T, L R SL; [llength [lsearch -all $libraries */lib_icg/*]] sequential ones as sign-off reads their clock gates, flow/common/icg_libs.sh)"
puts $stream "Physical-only  $physical_only cells without Liberty"
puts $stream "Floating       [llength $floating] drivers without loads, not in the SPEF: [lrange $floating 0 11]"
puts $stream "Clock gates    [llength $held_open] held open by test_mode, timed with the test enable at 0"
puts $stream "SPEF read      $spef_seconds s"
puts $stream ""
puts $stream [format "Setup  WNS %9.1f ps   TNS %11.1f ps" $setup_wns $setup_tns]
puts $stream [format "Hold   WNS %9.1f ps   TNS %11.1f ps" $hold_wns $hold_tns]
puts $stream ""
puts $stream "Worst hold between clocks (ps)"
puts $stream [format "  %-10s %-10s %8s  %s" launch capture slack endpoint]
if {[llength $clock_pairs]} {
  puts $stream [join $clock_pairs \n]
} else {
  puts $stream "  no path between two clocks"
}
puts $stream ""
puts $stream "Clock arrival at the registers (ps), each midway between early and late"
puts $stream [join $table \n]
puts $stream ""
foreach text $passes {
  puts $stream "pass: $text"
}
foreach text $failures {
  puts $stream "FAIL: $text"
}
close $stream

set paths $reports/paths.rpt
sta::redirect_file_begin $paths
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1
report_clock_skew -digits 1
check_setup -verbose
sta::redirect_file_end

puts [exec cat $summary]
puts "flat timing $design $mode $corner: [llength $passes] passed, [llength $failures] failed"
exit [expr {[llength $failures] ? 1 : 0}]
