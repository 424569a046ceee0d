# Port-register clock balance on the routed top
#
# Sign-off holds the clock arrival of each register on a port path within 5%
# of the period (47.1 ps) of the mean over those registers, at every corner.
# On run top-17's final top the 97 output registers of core_clk spread over
# 118 ps at SS (sign-off: 89.4 ps from the mean at fec_symbol[39], 17 over).
# The spread is the routed balance's: flow/erft_dfe/clock_routed.tcl put 2 to
# 10 BUFx2 delay cells ahead of each leaf of the output registers' gated
# tree, sized on global routes, and on the extraction the leaves with the
# longest chains came out latest (fec_symbol[36] to [47], ten cells, 809 to
# 811 ps against 692 ps for the earliest leaf, in this script's measure).
#
# The latest leaves lose delay cells of their chain, the one nearest the
# leaf first, until every port register stands within the limit less a guard
# of the mean of the predicted arrivals. A cell is taken out only where each
# register of its leaf keeps setup slack of at least ECO_PORT_SETUP_MARGIN
# after the cut; the earliest leaves are not moved. Each cut joins the leaf's
# buffer to the cell's input net, whose wire is then routed again by the
# ECO round that calls this (between its incremental global routes).
#
# erft_port_clock_balance ports limit guard setup_margin
#   ports         output port patterns whose registers are balanced
#   limit         the specification's bound from the mean, ps
#   guard         kept below the limit, ps, for the difference between this
#                 measure and sign-off's and for the route that follows
#   setup_margin  setup slack each register keeps, ps

proc erft_port_clock_driver {iterm} {
  # The instance that drives the net of iterm, or "" for none or a port
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [$driver getInst]
}

# The timer's pin of an instance's pin: the database escapes the brackets in
# a name, the timer's names do not
proc erft_port_clock_pin {inst pin} {
  set name "[string map {\\ {}} [$inst getName]]/$pin"
  set found [get_pins -quiet $name]
  if {[llength $found] != 1} {
    error "Port clock balance: the timer has no pin $name"
  }
  return $found
}

proc erft_port_clock_arrival {inst pin} {
  return [get_property [erft_port_clock_pin $inst $pin] arrival_max_rise]
}

proc erft_port_clock_balance {patterns limit guard setup_margin} {
  set block [ord::get_db_block]
  # The timer's graph and arrivals, which the pin properties below read
  report_worst_slack -max -digits 1

  # Registers that drive the ports through buffers or inverters alone
  set registers {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {![llength $ports]} {
      error "Port clock balance: no port matches $pattern"
    }
    foreach port $ports {
      set bterm [$block findBTerm [get_full_name $port]]
      set net [$bterm getNet]
      set driver [$net getFirstOutput]
      while {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[$inst findITerm CLK] ne "NULL"} {
          dict set registers [$inst getName] $inst
          break
        }
        if {![regexp {^(BUF|INV)} $master]} {
          error "Port clock balance: [get_full_name $port] is driven by [$inst getName] ($master), neither a buffer nor a register"
        }
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
      }
    }
  }
  if {![dict size $registers]} {
    error "Port clock balance: no registers on the ports $patterns"
  }

  # Leaves: the buffer that drives each register's clock pin
  set arrival [dict create]
  set slack [dict create]
  set leaves [dict create]
  dict for {name inst} $registers {
    set leaf [erft_port_clock_driver [$inst findITerm CLK]]
    if {$leaf eq ""} {
      error "Port clock balance: $name has no driven clock pin"
    }
    dict lappend leaves [$leaf getName] $name
    dict set arrival $name [erft_port_clock_arrival $inst CLK]
    set worst ""
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getName] in {CLK}} {
        continue
      }
      set value [get_property [erft_port_clock_pin $inst [$mterm getName]] slack_max]
      if {[string is double -strict $value] && ($worst eq "" || $value < $worst)} {
        set worst $value
      }
    }
    if {$worst eq ""} {
      error "Port clock balance: no setup slack at $name"
    }
    dict set slack $name $worst
  }

  proc mean_of {values} {
    set sum 0.0
    foreach value $values {
      set sum [expr {$sum + $value}]
    }
    return [expr {$sum / [llength $values]}]
  }
  set band [expr {$limit - $guard}]
  set mean [mean_of [dict values $arrival]]
  set before_min [tcl::mathfunc::min {*}[dict values $arrival]]
  set before_max [tcl::mathfunc::max {*}[dict values $arrival]]
  puts [format "Port clock balance: %d registers on %d leaves, %.1f to %.1f ps around a mean of %.1f ps" \
    [dict size $registers] [dict size $leaves] $before_min $before_max $mean]

  # The leaf's buffer and the net at its input, which moves up the chain
  set head [dict create]
  dict for {leaf names} $leaves {
    dict set head $leaf [[$block findInst $leaf] findITerm A]
  }
  set cuts {}
  set blocked {}
  while 1 {
    set mean [mean_of [dict values $arrival]]
    # The latest leaf that can still move
    set latest ""
    dict for {leaf names} $leaves {
      if {$leaf in $blocked} {
        continue
      }
      set late [tcl::mathfunc::max {*}[lmap name $names {dict get $arrival $name}]]
      if {$latest eq "" || $late > $latest_time} {
        set latest $leaf
        set latest_time $late
      }
    }
    if {$latest eq "" || $latest_time - $mean <= $band} {
      break
    }
    set input [dict get $head $latest]
    set cell [erft_port_clock_driver $input]
    set reason ""
    if {$cell eq ""} {
      set reason "no driver ahead"
    } elseif {![string match clock_*balance* [$cell getName]] || ![string match BUF* [[$cell getMaster] getName]]} {
      set reason "[$cell getName] is no delay cell of the balance"
    } elseif {[llength [[[$cell findITerm Y] getNet] getITerms]] != 2} {
      set reason "[$cell getName] drives more than the leaf"
    }
    if {$reason eq ""} {
      set leaf_inst [$input getInst]
      set cut [expr {[erft_port_clock_arrival $leaf_inst [[$input getMTerm] getName]] - [erft_port_clock_arrival $cell A]}]
      # Only what is cut already counts: the chain's own arrivals are those
      # before any cut
      foreach name [dict get $leaves $latest] {
        if {[dict get $slack $name] - $cut < $setup_margin} {
          set reason [format "%s would keep %.1f ps of setup" $name [expr {[dict get $slack $name] - $cut}]]
          break
        }
      }
    }
    if {$reason ne ""} {
      puts "Port clock balance: $latest stays ($reason)"
      lappend blocked $latest
      continue
    }
    foreach name [dict get $leaves $latest] {
      dict set arrival $name [expr {[dict get $arrival $name] - $cut}]
      dict set slack $name [expr {[dict get $slack $name] - $cut}]
    }
    lappend cuts [list $latest [$cell getName] $cut]
    dict set head $latest [$cell findITerm A]
    puts [format "Port clock balance: %s loses %s (%.1f ps)" $latest [$cell getName] $cut]
  }

  # The cuts, each leaf's from its own buffer up
  set rerouted 0
  foreach cut $cuts {
    lassign $cut leaf name delay
    set leaf_inst [$block findInst $leaf]
    set cell [$block findInst $name]
    set input_net [[$cell findITerm A] getNet]
    set output_net [[$cell findITerm Y] getNet]
    set load [$leaf_inst findITerm A]
    # The leaf's buffer hangs on this cell, or on the cell that the previous
    # cut of the same leaf left it on
    if {[$load getNet] ne $output_net} {
      error "Port clock balance: $leaf is not driven by $name"
    }
    $load disconnect
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output_net
    $load connect $input_net
    set wire [$input_net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  set mean [mean_of [dict values $arrival]]
  puts [format "Port clock balance: %d delay cells taken out; predicted %.1f to %.1f ps around %.1f ps (limit %.1f, guard %.1f)" \
    [llength $cuts] [tcl::mathfunc::min {*}[dict values $arrival]] [tcl::mathfunc::max {*}[dict values $arrival]] \
    $mean $limit $guard]
  return [llength $cuts]
}
