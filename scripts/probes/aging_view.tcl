# The top's func timing with the parked clock branches aged as the flow's
# repairs read them (flow/erft_dfe/aging.tcl): violating endpoints, fresh and
# aged, split into paths between branches and paths within one. The layout
# is sign-off's (its final.odb and CORNER.spef); the Liberty list is taken
# from sign-off's timing script for that corner. Run from the project's root:
#   PROBE_SIGNOFF=build/signoff/erft_dfe PROBE_CORNER=SS PROBE_ROLE=slow \
#   openroad -no_init -exit scripts/probes/aging_view.tcl
namespace eval ::so {}
set signoff $::env(PROBE_SIGNOFF)
set corner $::env(PROBE_CORNER)
foreach line [split [read [open $signoff/timing/func/$corner/sta.tcl]] "\n"] {
  if {[string match "set ::so::libs *" $line]} {
    eval $line
  }
}
if {![info exists ::so::libs]} {
  error "no Liberty list in $signoff/timing/func/$corner/sta.tcl"
}
suppress_message STA 1212
foreach library $::so::libs {
  read_liberty $library
}
read_db $signoff/layout/final.odb
set spef $signoff/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE $::env(PROBE_ROLE) SIGNOFF_MODE func] {
  set ::$name $value
  set ::env($name) $value
}
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
source constraints/erft_dfe/func.sdc
set_propagated_clock [all_clocks]
source flow/erft_dfe/aging.tcl

# The gate that parks each register, or "running"
foreach pin [all_registers -clock_pins] {
  set clock_pin([get_full_name $pin]) 1
}
set parked [dict create]
foreach gate [get_cells -quiet -hierarchical -filter "ref_name=~ICG*"] {
  set frontier [get_pins -quiet -of_objects $gate -filter "direction==output"]
  while {[llength $frontier]} {
    set next {}
    foreach driver $frontier {
      set net [$driver net]
      if {$net eq "NULL"} continue
      foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
        set inst [$load instance]
        set cell [$inst liberty_cell]
        if {[info exists clock_pin([get_full_name $load])]} {
          dict set parked [get_full_name $inst] [get_full_name $gate]
        } elseif {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
          lappend next {*}[get_pins -quiet -of_objects $inst -filter "direction==output"]
        }
      }
    }
    set frontier $next
  }
}
proc branch_of {inst} {
  expr {[dict exists $::parked $inst] ? [dict get $::parked $inst] : "running"}
}
proc summary {label} {
  foreach side {max min} {
    set count 0
    set between 0
    set worst ""
    foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set slack [sta::time_sta_ui [$end slack]]
      set to [file dirname [get_full_name [$end pin]]]
      set from [file dirname [get_full_name [[[$end path] start_path] pin]]]
      incr count
      if {[branch_of $to] ne [branch_of $from]} {
        incr between
      }
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name [$end pin]] [branch_of $from] [branch_of $to]]
      }
    }
    puts [format "%s %s: %d endpoints under 0 (%d between branches); worst %s" $label \
      [expr {$side eq "max" ? "setup" : "hold"}] $count $between $worst]
  }
}
summary fresh
set cells [erft_age_parked_clock_cells constraints/erft_dfe/func.sdc 0.10]
summary aged
