# Cell power of erft_dfe over one simulated window, by level and group
# Run by scripts/idle_power.py, which passes its inputs in POWER_* variables.

foreach lib $::env(POWER_LIBERTY) {
  read_liberty $lib
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design erft_dfe

# Parasitics: the top's own, then the tile's under each tile instance
set tiles [get_cells -filter "ref_name == erft_tile" *]
if {[llength $tiles] != 8} {
  error "expected 8 erft_tile instances, found [llength $tiles]"
}
if {$::env(POWER_TOP_SPEF) ne "none"} {
  read_spef $::env(POWER_TOP_SPEF)
}
if {$::env(POWER_TILE_SPEF) ne "none"} {
  foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(POWER_TILE_SPEF)
  }
}

# Driver nets left without parasitics. Those with no load (the clock tree's
# dummy loads, unused ports) cost nothing; any other means the files do not
# match the netlists.
set unannotated_loaded {}
if {$::env(POWER_TOP_SPEF) ne "none"} {
  report_parasitic_annotation -report_unannotated > $::env(POWER_PARASITICS)
  set stream [open $::env(POWER_PARASITICS)]
  foreach line [split [read $stream] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    if {[string first / $name] < 0} {
      set pin [sta::get_port_pin [get_ports $name]]
    } else {
      set pin [get_pins $name]
    }
    set net [$pin net]
    if {$net eq "NULL"} {
      continue
    }
    set loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    foreach load [get_pins -quiet -of_objects $net] {
      if {[get_property $load direction] eq "input"} {
        incr loads
      }
    }
    if {$loads > 0} {
      lappend unannotated_loaded $name
    }
  }
  close $stream
}
read_sdc $::env(POWER_SDC)

read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation -report_unannotated > $::env(POWER_ANNOTATION)
report_power

# Every leaf instance by level and group. The level is the tile the instance
# sits in, or the top. The group is sram, clock (every output drives a clock
# net: buffers, inverters and clock gates of the trees), register or
# combinational, in that order as report_power takes them.
set sequential {}
set stream [open $::env(POWER_SEQUENTIAL)]
foreach name [split [read $stream] "\n"] {
  if {$name ne ""} {
    dict set sequential $name 1
  }
}
close $stream

set scene [sta::cmd_scene]
set sums [dict create]
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  set level top
  if {[regexp {^g_tile\\?\[(\d)\\?\]\.u_tile/} $name -> index]} {
    set level "g_tile\[$index\].u_tile"
  }
  set outputs [get_pins -of_objects $inst -filter "direction == output"]
  set clock [expr {[llength $outputs] > 0}]
  foreach pin $outputs {
    if {![sta::is_clock $pin]} {
      set clock 0
    }
  }
  if {[string match fakeram* $cell]} {
    set group sram
  } elseif {$clock} {
    set group clock
  } elseif {[dict exists $sequential $cell]} {
    set group register
  } else {
    set group combinational
  }
  set key [list $level $group]
  set power [sta::instance_power $inst $scene]
  if {![dict exists $sums $key]} {
    dict set sums $key {0.0 0.0 0.0 0.0}
  }
  set sum {}
  foreach old [dict get $sums $key] new [lrange $power 0 3] {
    lappend sum [expr {$old + $new}]
  }
  dict set sums $key $sum
}

set stream [open $::env(POWER_ROWS) w]
dict for {key sum} $sums {
  puts $stream "power [join $key { }] [join $sum { }]"
}
puts $stream "design [join [lrange [sta::design_power $scene] 0 3] { }]"
puts $stream "parasitics [llength $unannotated_loaded] [lrange $unannotated_loaded 0 9]"
close $stream
