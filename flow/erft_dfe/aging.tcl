# Clock aging in the func repairs
#
# scripts/clock_aging.py times the paths between parked (gated) and running
# clock branches with each parked branch's cells, the gate included, late by
# 10% of their delay on top of the SDC's own late cell derate. The flow's
# repairs did not see that shift: after run top-22's func ECO, fresh hold
# from running to parked registers stood at +10.8 ps at SS and aged at -8.0
# ps (u_state_loop.tile_state[13] SI), and setup from parked to running
# registers at +1.8 ps fresh and -8.6 ps aged (u_adapt.level[17] D). Release
# 1.0 (run top-19) had read -4.9 ps of aged hold and no aged setup miss.
#
# Here the same shift is put on the same cells for the length of a repair,
# so that the repair meets both the fresh and the aged figures: a late
# derate moves only late arrivals, so a capture on a parked branch is late
# for hold and a launch from one is late for setup, while the early
# arrivals, which the other side of each check reads, stay fresh. Paths
# inside one branch keep the shared part of their clock path out of the
# comparison (path pessimism removal). On run top-22's final layout and
# sign-off's extraction this view found 8 setup misses at SS (7 of them
# between branches) and 2 and 8 hold misses at SS and FF (all between
# branches), against 4, 0 and 0 fresh (a probe of this session's rule, not
# a flow stage).

# The SDC's late cell derate, from its one global command
proc erft_sdc_late_cell_derate {sdc} {
  set found {}
  foreach line [split [read [open $sdc]] "\n"] {
    if {[regexp {^\s*set_timing_derate\s+-late\s+-cell_delay\s+(\S+)\s*$} $line -> value]} {
      lappend found $value
    }
  }
  if {[llength $found] != 1 || ![string is double -strict [lindex $found 0]]} {
    utl::error FLW 990 "Expected one global late cell derate in $sdc, found [llength $found]."
  }
  return [lindex $found 0]
}

# The clock gates and the buffers and inverters between each gate and its
# registers' clock pins, as scripts/clock_aging.tcl finds them
proc erft_parked_clock_cells {} {
  foreach pin [all_registers -clock_pins] {
    set clock_pin([get_full_name $pin]) 1
  }
  set cells {}
  set registers 0
  foreach gate [get_cells -quiet -hierarchical -filter "ref_name=~ICG*"] {
    lappend cells $gate
    set frontier [get_pins -quiet -of_objects $gate -filter "direction==output"]
    while {[llength $frontier]} {
      set next {}
      foreach driver $frontier {
        set net [$driver net]
        if {$net eq "NULL"} {
          continue
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
          set inst [$load instance]
          set cell [$inst liberty_cell]
          if {[info exists clock_pin([get_full_name $load])]} {
            incr registers
          } elseif {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
            lappend cells $inst
            lappend next {*}[get_pins -quiet -of_objects $inst -filter "direction==output"]
          }
        }
      }
      set frontier $next
    }
  }
  if {![llength $cells] || $registers == 0} {
    utl::error FLW 991 "No parked clock branch found ([llength $cells] cells, $registers registers)."
  }
  puts "Clock aging: [llength $cells] cells on parked branches to $registers register clock pins"
  return $cells
}

# Ages the parked branches by the fraction, over the late cell derate of the
# SDC; returns the cells
proc erft_age_parked_clock_cells {sdc fraction} {
  set late [erft_sdc_late_cell_derate $sdc]
  set cells [erft_parked_clock_cells]
  set aged [expr {$late * (1.0 + $fraction)}]
  set_timing_derate -late -clock -cell_delay $aged $cells
  puts [format "Clock aging: late clock cell derate %.4f on the parked branches (the SDC's own %.4f)" $aged $late]
  return $cells
}

# Puts the SDC's own late derate back on the cells
proc erft_fresh_parked_clock_cells {sdc cells} {
  set late [erft_sdc_late_cell_derate $sdc]
  set_timing_derate -late -clock -cell_delay $late $cells
  puts [format "Clock aging: the parked branches back at the SDC's late cell derate %.4f" $late]
}
