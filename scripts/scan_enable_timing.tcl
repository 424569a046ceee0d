# scan_en to every scan-enable pin at one corner, in OpenSTA (run by scripts/scan_enable_timing.py)

set root [file normalize [file join [file dirname [info script]] ..]]
set corner $::env(SE_CORNER)
set reports $::env(SE_REPORTS)
set tile_netlist $::env(SE_TILE_NETLIST)
set tile_spef $::env(SE_TILE_SPEF)
set top_netlist $::env(SE_TOP_NETLIST)
set top_spef $::env(SE_TOP_SPEF)
set flat [expr {$top_netlist ne ""}]
set design [expr {$flat ? "erft_dfe" : "erft_tile"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set tiles 8
set period 5000.0

proc stop {text} {
  puts "FAIL: $text"
  puts "scan_en timing $::design $::corner: stopped"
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
set inputs [list $tile_netlist $tile_spef $platform/config.mk]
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
suppress_msg 1212

# The sequential cells' files as sign-off reads their clock gates, whose
# CLK to GCLK arc the kit's view closes where SE is held at 1 (shift and
# capture): copies by flow/common/icg_libs.sh
if {[catch {exec $root/flow/common/icg_libs.sh $root/build/flat_timing/lib_icg {*}$libraries} mapped]} {
  stop "flow/common/icg_libs.sh: $mapped"
}
set libraries [split [string trim $mapped] "\n"]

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
if {$flat} {
  for {set tile 0} {$tile < $tiles} {incr tile} {
    set inst [get_cells -quiet "g_tile\[$tile\].u_tile"]
    if {![llength $inst] || [$inst is_leaf]} {
      stop "link: g_tile\[$tile\].u_tile is not linked to the tile's netlist"
    }
  }
}

# Parasitics, the tile's on each instance
if {$flat} {
  read_clean "top SPEF" read_spef $top_spef
  for {set tile 0} {$tile < $tiles} {incr tile} {
    read_clean "tile $tile SPEF" read_spef -path "g_tile\[$tile\].u_tile" $tile_spef
  }
} else {
  read_clean "tile SPEF" read_spef $tile_spef
}

# Test clocks, aligned
# Every group's clock rises at 0 here. In shift the other groups' last edges
# come earlier than group 3's and their next edges later than group 0's, so
# the aligned case is the worst for both ends of the quiet interval.
if {$flat} {
  for {set group 0} {$group < 4} {incr group} {
    create_clock -name test_clk$group -period $period -waveform [list 0 [expr {$period / 2}]] \
      [get_ports "test_clk\[$group\]"]
  }
} else {
  create_clock -name test_clk0 -period $period -waveform [list 0 [expr {$period / 2}]] [get_ports clk]
}
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan_en changes at the clock edge. Setup slack at a pin is then the period
# less the time scan_en needs before the next edge, and hold slack is minus
# the time it must wait after the last one. test_mode is left free, since
# held at 1 it would block scan_en at the clock gates' test enables.
set scan_en [get_ports scan_en]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $scan_en
set_input_delay -clock test_clk0 0 $scan_en

# Scan-enable pins
set pins {}
foreach pin [get_pins -hierarchical -filter "lib_pin_name==SE"] {
  set cell [[[$pin instance] liberty_cell] name]
  if {[string match SDF* $cell]} {
    lappend pins [list $pin flop]
  } elseif {[string match ICG* $cell]} {
    lappend pins [list $pin gate]
  } else {
    stop "[get_full_name $pin] is an SE pin of $cell, neither a scan flop nor a clock gate"
  }
}
if {![llength $pins]} {
  stop "no SE pins in $design"
}

# Only scan_en (and test_mode at the gates) may drive them
set flop_pins [lmap entry $pins {if {[lindex $entry 1] eq "flop"} {lindex $entry 0} else continue}]
set gate_pins [lmap entry $pins {if {[lindex $entry 1] eq "gate"} {lindex $entry 0} else continue}]
foreach {kind members allowed} [list flop $flop_pins {scan_en} gate $gate_pins {scan_en test_mode}] {
  if {![llength $members]} continue
  foreach start [get_fanin -to $members -flat -startpoints_only] {
    set name [get_full_name $start]
    if {[string match */SE $name]} {
      stop "$name is not driven from scan_en"
    } elseif {$name ni $allowed} {
      stop "$kind SE pins are driven from $name as well as from scan_en"
    }
  }
}

# Annotation of the scan_en nets
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set counted 0
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (unannotated|partially unannotated)} $line]} {
    set counted 1
  } elseif {[regexp {^\s+(\S+)\s*$} $line -> name]} {
    lappend unannotated $name
  } elseif {[string trim $line] ne ""} {
    stop "report_parasitic_annotation: unparsed line '$line'"
  }
}
if {!$counted} {
  stop "report_parasitic_annotation printed no count"
}
set cone {}
foreach pin [get_fanout -from $scan_en -flat] {
  dict set cone [get_full_name $pin] 1
}
dict set cone scan_en 1
set missing {}
foreach name $unannotated {
  if {[dict exists $cone $name]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  stop "[llength $missing] drivers on the scan_en tree without parasitics, first [lindex $missing 0]"
}

# Arrival, slack and clock arrival at every pin
proc number {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e20} {
    return ""
  }
  return $value
}

proc group_of {name} {
  if {[regexp {^g_tile\[(\d+)\]\.u_tile/} $name -> tile]} {
    return [expr {$tile / 2}]
  }
  return 0
}

set rows {}
foreach entry $pins {
  lassign $entry pin kind
  set name [get_full_name $pin]
  set late [lmap property {arrival_max_rise arrival_max_fall} {number $pin $property}]
  set early [lmap property {arrival_min_rise arrival_min_fall} {number $pin $property}]
  if {"" in $late || "" in $early} {
    stop "scan_en does not reach $name"
  }
  set setup [number $pin slack_max]
  set hold [number $pin slack_min]
  if {$setup eq "" || $hold eq ""} {
    stop "no setup or hold check at $name"
  }
  set clock_pin [get_pins -of_objects [$pin instance] -filter "lib_pin_name==CLK"]
  set clock_early [number $clock_pin arrival_min_rise]
  set clock_late [number $clock_pin arrival_max_rise]
  if {$clock_early eq "" || $clock_late eq ""} {
    stop "no test clock at [get_full_name $clock_pin]"
  }
  lappend rows [list $name $kind [group_of $name] \
    [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early] \
    [expr {$period - $setup}] [expr {-$hold}] $clock_early $clock_late]
}

set stream [open $reports/pins.txt w]
puts $stream "# pin kind group arrival_max arrival_min before_edge after_edge clock_min clock_max (ps)"
foreach row $rows {
  puts $stream [format "%s %s %d %.1f %.1f %.1f %.1f %.1f %.1f" {*}$row]
}
close $stream

# Worst of each kind, and of each group's flops
proc worst {label rows} {
  set count [llength $rows]
  set late [lindex [lsort -real -decreasing -index 3 $rows] 0]
  set early [lindex [lsort -real -increasing -index 4 $rows] 0]
  set before [lindex [lsort -real -decreasing -index 5 $rows] 0]
  set after [lindex [lsort -real -decreasing -index 6 $rows] 0]
  set clock_min [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 7}]]
  set clock_max [tcl::mathfunc::max {*}[lmap row $rows {lindex $row 8}]]
  puts [format "worst %s: %d pins, arrival max %.1f ps at %s, min %.1f ps at %s, before edge %.1f ps at %s, after edge %.1f ps at %s, clock %.1f to %.1f ps" \
    $label $count [lindex $late 3] [lindex $late 0] [lindex $early 4] [lindex $early 0] \
    [lindex $before 5] [lindex $before 0] [lindex $after 6] [lindex $after 0] $clock_min $clock_max]
}

puts "scan_en timing $design $corner: tile $tile_netlist, [file tail $tile_spef][expr {$flat ? ", top $top_netlist, [file tail $top_spef]" : ""}]"
foreach kind {flop gate} {
  set selected [lmap row $rows {if {[lindex $row 1] eq $kind} {set row} else continue}]
  if {[llength $selected]} {
    worst $kind $selected
  }
}
if {$flat} {
  for {set group 0} {$group < 4} {incr group} {
    set selected [lmap row $rows {if {[lindex $row 1] eq "flop" && [lindex $row 2] == $group} {set row} else continue}]
    if {![llength $selected]} {
      stop "no scan flops in group $group"
    }
    worst "group $group" $selected
  }
}
puts "scan_en timing $design $corner: measured"
