# Scan chains stitched by location (ASAP7 SDFH)

# A buffer for a scan port, at the port
proc scan_port_buffer {block term} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  # Brackets in a new name would read as a bus index in the SPEF
  set name [string map {[ _ ] _} [$term getName]]_port_buffer
  set buffer [odb::dbInst_create $block $master $name]
  set box [$term getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The scan flops of the block are cut into as many chains as the ports list,
# in stripes of equal flop count. With the ports on the north edge (the
# tile) the stripes stand upright from west to east, and each chain runs
# south down the west half of its stripe and back north up the east half.
# With the ports on the west edge (the top) the stripes lie along the block
# from south to north, and each chain runs east along the south half of its
# stripe and back west along the north half. Either way both ends of a chain
# lie near its ports, and chains are given to the ports in the same order.
#
# SDFH has only QN, so every link inverts: a flop's SI takes the QN net of
# the flop before it, the first SI takes scan_in and scan_out takes the last
# QN. The tie cell that held scan_out low in the netlist is removed, and
# each scan port gets a buffer.
proc stitch_scan_chains {in_ports out_ports {port_edge north}} {
  if {$port_edge eq "north"} {
    set across 1
    set along 2
  } elseif {$port_edge eq "west"} {
    set across 2
    set along 1
  } else {
    utl::error FLW 914 "Scan stitch: ports on the $port_edge edge are not handled."
  }
  set block [ord::get_db_block]
  set chains [llength $in_ports]
  if {$chains != [llength $out_ports] || $chains == 0} {
    utl::error FLW 910 "Scan stitch: [llength $in_ports] scan inputs against [llength $out_ports] outputs."
  }

  # Scan flops with their centres
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend flops [list $inst [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]]
    }
  }
  set count [llength $flops]
  if {$count < $chains} {
    utl::error FLW 911 "Scan stitch: $count scan flops for $chains chains."
  }

  # Ports in the order of the stripes
  set port_x {}
  foreach in_port $in_ports out_port $out_ports {
    foreach port [list $in_port $out_port] {
      set term [$block findBTerm $port]
      if {$term eq "NULL"} {
        utl::error FLW 912 "Scan stitch: no port $port."
      }
    }
    set box [[$block findBTerm $in_port] getBBox]
    lappend port_x [list $in_port $out_port [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]]
  }
  set port_x [lsort -integer -index [expr {$across + 1}] $port_x]

  # Stripes of equal count
  set flops [lsort -integer -index $across $flops]
  set start 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set end [expr {($chain + 1) * $count / $chains}]
    set stripe [lrange $flops $start [expr {$end - 1}]]
    set start $end

    set half [expr {[llength $stripe] / 2}]
    if {$port_edge eq "north"} {
      set out [lsort -integer -decreasing -index $along [lrange $stripe 0 [expr {$half - 1}]]]
      set back [lsort -integer -index $along [lrange $stripe $half end]]
    } else {
      set out [lsort -integer -index $along [lrange $stripe 0 [expr {$half - 1}]]]
      set back [lsort -integer -decreasing -index $along [lrange $stripe $half end]]
    }
    set order [concat $out $back]

    lassign [lindex $port_x $chain] in_port out_port
    set in_term [$block findBTerm $in_port]
    set in_net [$in_term getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block $in_port]
      $in_term connect $in_net
    }
    if {[llength [$in_net getITerms]]} {
      utl::error FLW 915 "Scan stitch: $in_port already drives [llength [$in_net getITerms]] pins."
    }

    # Port buffers, since the ports switch in shift
    set in_buffer [scan_port_buffer $block $in_term]
    [$in_buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create $block [$in_buffer getName]_net]
    [$in_buffer findITerm Y] connect $previous

    # Links
    foreach entry $order {
      set inst [lindex $entry 0]
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$inst getName]_scan_out]
        $qn connect $previous
      }
    }

    # The last QN drives scan_out in place of the tie cell, through the
    # port's own buffer where the flow has put one
    set out_term [$block findBTerm $out_port]
    set out_net [$out_term getNet]
    if {$out_net eq "NULL"} {
      set out_net [odb::dbNet_create $block $out_port]
      $out_term connect $out_net
    }
    set driver [$out_net getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set load [[$driver getInst] findITerm A]
    } else {
      if {$driver ne "NULL"} {
        set tie [$driver getInst]
        if {![string match TIE* [[$tie getMaster] getName]] || [llength [$out_net getITerms]] != 1} {
          utl::error FLW 913 "Scan stitch: $out_port is driven by [$tie getName], not a tie cell alone."
        }
        odb::dbInst_destroy $tie
      }
      set out_buffer [scan_port_buffer $block $out_term]
      [$out_buffer findITerm Y] connect $out_net
      set load [$out_buffer findITerm A]
    }
    set tie_net [$load getNet]
    if {$tie_net ne "NULL"} {
      set tie [[$tie_net getFirstOutput] getInst]
      if {![string match TIE* [[$tie getMaster] getName]]} {
        utl::error FLW 913 "Scan stitch: $out_port is driven by [$tie getName], not a tie cell."
      }
      $load disconnect
      if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
    }
    $load connect $previous
    puts "Scan chain $in_port -> $out_port: [llength $order] flops"
  }

  # Loop nets left by the swap now carry nothing
  set unused {}
  foreach net [$block getNets] {
    if {[llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0 &&
        [string match *_scan_loop [$net getName]]} {
      lappend unused $net
    }
  }
  foreach net $unused {
    odb::dbNet_destroy $net
  }
  return $count
}

# Chains in the order of the clock tree's leaves
#
# Stitched after global placement, before the tree exists, neighbouring flops
# of a chain often hang on different leaves, and each such link takes the
# skew between the leaves on top of its hold margin. In the routed tile of
# run tile-6, links between flops of one leaf took 0.75 hold buffers each and
# links across leaves 1.55, and 62% of the links crossed leaves. Once the tree
# is built, each chain keeps its flops and its ports, and its flops are put
# in runs of one leaf: the runs follow each other in the order of their mean
# position along the old chain, and the flops of a run keep their old order.
# Returns the number of links that still join two leaves.
proc scan_clock_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    utl::error FLW 916 "Scan reorder: [$inst getName] has no clock."
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return [$net getName]
  }
  return [[$driver getInst] getName]
}

# The scan flop whose SI an odb net feeds, directly or through buffers that
# the placement's repair put on the link (up to 16), or "" where none does
proc scan_next_flop {net {depth 0}} {
  set found ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      if {$found ne ""} {
        utl::error FLW 917 "Scan reorder: net [$net getName] feeds two SI pins."
      }
      set found [$iterm getInst]
    }
  }
  if {$found ne "" || $depth >= 16} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        set behind [scan_next_flop $output [expr {$depth + 1}]]
        if {$behind ne ""} {
          if {$found ne ""} {
            utl::error FLW 917 "Scan reorder: net [$net getName] feeds two SI pins."
          }
          set found $behind
        }
      }
    }
  }
  return $found
}

# Whether a net reaches another, itself or through buffers
proc scan_reaches {net target depth} {
  if {$net eq $target} {
    return 1
  }
  if {$depth >= 16} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL" && [scan_reaches $output $target [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# Buffers of a list left driving nothing, removed, with the buffers ahead of
# them that are then left driving nothing
proc remove_unloaded_buffers {buffers} {
  set removed 0
  while {[llength $buffers]} {
    set next {}
    foreach inst $buffers {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]] > 0)} {
        continue
      }
      set in [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} {
        odb::dbNet_destroy $out
      }
      incr removed
      if {$in ne "NULL"} {
        set driver [$in getFirstOutput]
        if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
          lappend next [$driver getInst]
        }
      }
    }
    set buffers [lsort -unique $next]
  }
  return $removed
}

proc reorder_scan_chains_by_leaf {in_ports out_ports} {
  set block [ord::get_db_block]
  set crossings_before 0
  set crossings_after 0
  set total 0
  set link_buffers {}
  foreach in_port $in_ports out_port $out_ports {
    # The chain as stitched: from the scan_in port, through its buffers, to
    # the first SI, and back from scan_out through its buffers to the last QN
    # The walk stops at the net that feeds an SI directly (depth 16 turns the
    # search through buffers off): stopping at the first net that reaches an
    # SI at all, the port's own net, left the port buffer unloaded once the
    # chain was wired again, and removed it (9 of the top's 10 scan_in ports
    # in run top-14).
    set start_net [[$block findBTerm $in_port] getNet]
    set steps 0
    while {[scan_next_flop $start_net 16] eq ""} {
      set next ""
      foreach iterm [$start_net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set next [[[$iterm getInst] findITerm Y] getNet]
        }
      }
      if {$next eq "" || [incr steps] > 10} {
        utl::error FLW 918 "Scan reorder: no SI behind the buffers of $in_port."
      }
      set start_net $next
    }
    # Back from scan_out only through buffers that serve the port alone
    set end_load ""
    set net [[$block findBTerm $out_port] getNet]
    for {set steps 0} {$steps <= 10} {incr steps} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      if {$end_load ne "" && [llength [$net getITerms]] != 2} {
        break
      }
      set end_load [[$driver getInst] findITerm A]
      set net [$end_load getNet]
    }
    if {$end_load eq ""} {
      utl::error FLW 918 "Scan reorder: $out_port is not driven by a port buffer."
    }
    set flops {}
    set net $start_net
    while {1} {
      set flop [scan_next_flop $net]
      if {$flop eq ""} {
        break
      }
      lappend flops $flop
      set net [[$flop findITerm QN] getNet]
      if {[llength $flops] > 100000} {
        utl::error FLW 919 "Scan reorder: chain $in_port does not end."
      }
    }
    if {![scan_reaches $net [$end_load getNet] 0]} {
      utl::error FLW 919 "Scan reorder: chain $in_port ends at [$net getName], not at the buffer of $out_port."
    }

    # Runs of one leaf, ordered by their mean place in the old chain. A
    # synchronizer's first stage stays right ahead of its second stage, as
    # the chain checks require, and the pair goes with the first's leaf.
    set runs [dict create]
    set index 0
    set previous_leaf ""
    set count [llength $flops]
    for {set position 0} {$position < $count} {incr position} {
      set flop [lindex $flops $position]
      set leaf [scan_clock_leaf $flop]
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
        incr crossings_before
      }
      set previous_leaf $leaf
      set unit [list $flop]
      if {[regexp {^(.*sync)\.stages\\?\[0\\?\]} [$flop getName] -> sync] && $position + 1 < $count} {
        set next [lindex $flops [expr {$position + 1}]]
        if {[string first "$sync.stages" [$next getName]] == 0} {
          lappend unit $next
          incr position
          set next_leaf [scan_clock_leaf $next]
          if {$next_leaf ne $leaf} {
            incr crossings_before
          }
          set previous_leaf $next_leaf
        }
      }
      dict lappend runs $leaf [list $unit $index]
      incr index
    }
    set keyed {}
    dict for {leaf members} $runs {
      set sum 0.0
      foreach member $members {
        set sum [expr {$sum + [lindex $member 1]}]
      }
      lappend keyed [list [expr {$sum / [llength $members]}] $members]
    }
    set order {}
    foreach run [lsort -real -index 0 $keyed] {
      foreach member [lindex $run 1] {
        lappend order {*}[lindex $member 0]
      }
    }
    if {[llength $order] != [llength $flops]} {
      utl::error FLW 919 "Scan reorder: chain $in_port lost flops ([llength $order] of [llength $flops])."
    }

    # Wire the chain again in the new order. Buffers that drove an SI may be
    # left driving nothing.
    foreach flop $order {
      set driver [[[$flop findITerm SI] getNet] getFirstOutput]
      if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        lappend link_buffers [$driver getInst]
      }
      [$flop findITerm SI] disconnect
    }
    $end_load disconnect
    set previous $start_net
    set previous_leaf ""
    foreach flop $order {
      [$flop findITerm SI] connect $previous
      set leaf [scan_clock_leaf $flop]
      if {$previous_leaf ne "" && $leaf ne $previous_leaf} {
        incr crossings_after
      }
      set previous_leaf $leaf
      set qn [$flop findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$flop getName]_scan_out]
        $qn connect $previous
      }
    }
    $end_load connect $previous
    incr total [llength $order]
  }
  set removed [remove_unloaded_buffers [lsort -unique $link_buffers]]
  puts "Scan reorder: $total flops; links across clock leaves $crossings_before before, $crossings_after after;\
    $removed link buffers left unloaded and removed."
  return $crossings_after
}
