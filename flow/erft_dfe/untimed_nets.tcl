# Buffers for the long nets that repair_design leaves
#
# repair_design visits only drivers that the timer reaches. Each tile ties
# stat_h1[0] and stat_h2[0] low inside (TIELOx1 in its netlist), so its
# Liberty view gives those outputs no arc, and the adaptation's pair sums of
# them have no arrival: in runs top-10 and top-12 they stood as 221 um
# two-pin nets from an XOR2x2 to the register from placement on, and
# sign-off read 685 ps of slew at u_adapt.g_total[0].term[57] D against 320
# on run top-10's routed layout. The same holds for nets under case
# analysis, such as test_mode to the tiles in func.
#
# erft_buffer_untimed_nets: every signal net whose driver has no arrival,
# and whose load reads more than UNTIMED_SLEW_SHARE of the slew limit on the
# parasitics of the session, gets a chain of UNTIMED_BUFFER cells on the
# line from the driver to that load, one each UNTIMED_CHAIN_STEP um. The new
# cells are placed at those points, to be legalised by the caller.

proc erft_buffer_untimed_nets {prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set step $::env(UNTIMED_CHAIN_STEP)
  set share $::env(UNTIMED_SLEW_SHARE)
  set limit [sta::max_slew_check_limit]
  if {$limit eq "" || $limit <= 0} {
    utl::error FLW 971 "No slew limit to buffer untimed nets against."
  }
  set bound [expr {$share * $limit}]
  set added 0
  set nets 0
  set index 0
  foreach net [get_nets *] {
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    if {[llength $drivers] != 1} {
      continue
    }
    set driver [lindex $drivers 0]
    if {[get_property $driver arrival_max_rise] ne "-INF"
        || [[[sta::sta_to_db_pin $driver] getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    set loads {}
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      if {[get_property $load slew_max] > $bound} {
        lappend loads $load
      }
    }
    if {![llength $loads]} {
      continue
    }
    incr nets
    set from [[sta::sta_to_db_pin $driver] getBBox]
    set x0 [expr {([$from xMin] + [$from xMax]) / 2.0}]
    set y0 [expr {([$from yMin] + [$from yMax]) / 2.0}]
    foreach load $loads {
      set iterm [sta::sta_to_db_pin $load]
      set to [$iterm getBBox]
      set x1 [expr {([$to xMin] + [$to xMax]) / 2.0}]
      set y1 [expr {([$to yMin] + [$to yMax]) / 2.0}]
      set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $dbu}]
      set count [expr {max(1, int(ceil($length / $step)) - 1)}]
      puts [format "Untimed net %s: %s to %s, %.1f um, %.1f ps, %d buffers" [get_full_name $net] \
        [get_full_name $driver] [get_full_name $load] $length [get_property $load slew_max] $count]
      # From the load back to the driver, each buffer driving the one before
      set pin $iterm
      for {set k $count} {$k >= 1} {incr k -1} {
        set f [expr {double($k) / ($count + 1)}]
        set location [list [expr {($x0 + $f * ($x1 - $x0)) / $dbu}] [expr {($y0 + $f * ($y1 - $y0)) / $dbu}]]
        set name ${prefix}_[incr index]
        insert_buffer -net [[$pin getNet] getName] -load_pins [list [$pin getName]] -location $location \
          -buffer_cell $::env(UNTIMED_BUFFER) -buffer_name $name -net_name ${name}_net
        set pin [[[$pin getNet] getFirstOutput] getInst]
        set pin [$pin findITerm A]
        incr added
      }
    }
  }
  puts "Untimed nets: $added buffers on $nets nets"
  return $added
}
