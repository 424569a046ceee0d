# Clock branch balancing after the tree is built

# The tree builder balances each clock gate's subtree on its own and puts
# the gate's input at the parent tree's sink arrival, so gated branches come
# out up to 70 ps apart at the slow corner. We add delay buffers in front of
# each early branch until its mean arrival is within half a buffer of the
# latest branch's.

# Rising-edge arrival of the clock at a pin at one corner, in ps, or "" where
# no clock reaches it
proc clock_pin_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set latest ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop} [$path tag] -> path_corner]} {
      continue
    }
    if {$path_corner eq $corner && ($latest eq "" || [$path arrival] > $latest)} {
      set latest [$path arrival]
    }
  }
  $paths finish
  if {$latest eq ""} {
    return ""
  }
  return [expr {$latest * 1e12}]
}

proc clock_group_mean {pins corner offset} {
  set total 0.0
  set count 0
  foreach pin $pins {
    set arrival [clock_pin_arrival $pin $corner]
    if {$arrival ne ""} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$total / $count + $offset}]
}

# The clock gate, mux or other non-buffer cell that drives an instance's
# clock pin through any number of tree buffers, or "" for a port
proc clock_branch_of {inst clock_pin} {
  set net [[$inst findITerm $clock_pin] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|INV)} [$master getName]] || [string match clock_trunk* [[$driver getInst] getName]]} {
      return [$driver getInst]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# Branches: a list of {name insert_pins register_pins offset_ps ?cell?}.
# insert_pins are the odb pins, all on one net, ahead of which delay goes,
# or empty for a branch that only sets the target; register_pins are sta
# pins. Each new buffer goes ahead of the one before. The first round adds
# most of the estimated delay, and each later round half of what is left,
# at least one buffer, where a branch still lies more than half a buffer
# early. Buffers are added in rounds, each
# sized from the delay that the branch's buffers gave in the round before,
# and every round is timed once for all branches.
# With ::clock_balance_target set, branches aim at that arrival in place of
# the latest branch, and with ::clock_balance_routed set, parasitics come from
# global routes, which each round's new buffers join by incremental routing.
set ::clock_balance_prefix clock_balance
set ::clock_balance_target ""
set ::clock_balance_routed 0
proc clock_balance_parasitics {} {
  if {$::clock_balance_routed} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
  sta::worst_slack_cmd max
}

proc balance_clock_branches {branches corner buffer_cell rounds} {
  clock_balance_parasitics
  set means {}
  foreach branch $branches {
    lassign $branch name insert_pin pins offset
    lappend means [clock_group_mean $pins $corner $offset]
  }
  set valid [lsearch -all -inline -not -exact $means ""]
  if {![llength $valid]} {
    utl::error FLW 940 "Clock balance: no branch has a clock arrival at corner $corner."
  }
  if {$::clock_balance_target ne ""} {
    set target $::clock_balance_target
    puts [format "Clock balance: target %.1f ps (%s), latest branch at %.1f ps" $target $corner \
      [tcl::mathfunc::max {*}$valid]]
  } else {
    set target [tcl::mathfunc::max {*}$valid]
    puts [format "Clock balance: latest branch at %.1f ps (%s)" $target $corner]
  }

  set steps [lrepeat [llength $branches] 30.0]
  set counts [lrepeat [llength $branches] 0]
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    if {$::clock_balance_routed} {
      global_route -start_incremental
    }
    set inserted {}
    set index 0
    foreach branch $branches mean $means step $steps {
      lassign $branch name insert_pin pins offset
      set buffers 0
      if {[llength $insert_pin] && $mean ne ""} {
        set gap [expr {$target - $mean}]
        if {$round == 1} {
          set buffers [expr {int(floor(0.7 * $gap / $step))}]
        } else {
          set buffers [expr {$gap > 0.6 * $step ? max(1, int(floor(0.5 * $gap / $step))) : 0}]
        }
      }
      set cell [expr {[llength $branch] > 4 ? [lindex $branch 4] : $buffer_cell}]
      for {set count 0} {$count < $buffers} {incr count} {
        set buffer_name ${::clock_balance_prefix}_${index}_[lindex $counts $index]
        set net [[[lindex $insert_pin 0] getNet] getName]
        set box [[lindex $insert_pin 0] getBBox]
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        insert_buffer -net $net -load_pins [lmap pin $insert_pin {$pin getName}] -location $location \
          -buffer_cell $cell -buffer_name $buffer_name -net_name ${buffer_name}_net
        set buffer [[[[lindex $insert_pin 0] getNet] getFirstOutput] getInst]
        set insert_pin [list [$buffer findITerm A]]
        lset branches $index 1 $insert_pin
        lset counts $index [expr {[lindex $counts $index] + 1}]
      }
      lappend inserted $buffers
      incr total $buffers
      incr index
    }
    if {$::clock_balance_routed} {
      if {[tcl::mathfunc::max {*}$inserted] > 0} {
        detailed_placement
      }
      global_route -end_incremental
    }
    if {[tcl::mathfunc::max {*}$inserted] == 0} {
      break
    }
    clock_balance_parasitics
    set index 0
    foreach branch $branches mean $means buffers $inserted {
      lassign $branch name insert_pin pins offset
      if {$buffers > 0} {
        set after [clock_group_mean $pins $corner $offset]
        lset steps $index [expr {max(4.0, ($after - $mean) / $buffers)}]
        lset means $index $after
      }
      incr index
    }
  }

  foreach branch $branches mean $means count $counts {
    puts [format "Clock balance: %-50s %3d buffers, %6.1f ps" [lindex $branch 0] $count $mean]
  }
  puts "Clock balance: $total delay buffers"
  return $means
}

# Branches of a level's registers by the clock gate that drives them. A
# branch driven by anything but a gate only sets the target.
proc clock_gate_branches {} {
  set members [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDF|DFF)} $master]} {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/CLK"]
    if {$pin eq "NULL" || $pin eq ""} {
      utl::error FLW 942 "Clock balance: no timing pin for [$inst getName]/CLK."
    }
    set gate [clock_branch_of $inst CLK]
    dict lappend members $gate $pin
  }
  set branches {}
  dict for {gate pins} $members {
    if {$gate eq ""} {
      lappend branches [list root {} $pins 0]
    } elseif {[string match ICG* [[$gate getMaster] getName]]} {
      lappend branches [list [$gate getName] [list [$gate findITerm CLK]] $pins 0]
    } else {
      lappend branches [list [$gate getName] {} $pins 0]
    }
  }
  return $branches
}
