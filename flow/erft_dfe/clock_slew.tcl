# Clock-pin slew of the register leaves on global routes
#
# Sign-off holds the slew at every register clock pin to 60 ps at the
# typical corner on the extracted layout. The tree stage judges a leaf by
# its reach on the placement (flow/erft_dfe/cts_post.tcl: sinks more than
# 30 um from their buffer get a buffer of their own), on placement
# estimates. In run top-22 the leaf clknet_leaf_2_clonenet_1_u_word_prefix.
# span2_clock passed that rule: a BUFx8 at x = 479.7 um drove nine registers
# 17 to 27 um away on either side, in the row along the tiles' north edge,
# and the placement estimate read 24.7 ps at the farthest pin at TT. The
# global router, which keeps clock nets on M4 and above, found no M4 track
# along that row and took both halves of the leaf 22 um north and back
# (guides up to y = 154.5 um, 3.5 kilohm of wire). Every later stage kept
# that route, and no stage read the slew of a clock pin: on the global
# routes the same pins read 82 to 85 ps at SS, on the final extraction
# sign-off read 75.7 ps at TT. Of the other 3,668 register clock pins none
# read over 45 ps at SS on those global routes.
#
# So the flow now reads the clock pins' slew on global routes, at the slow
# corner with the platform's wire RC, in the tree stage's routed balance
# (flow/erft_dfe/clock_routed.tcl) and again after the routing stage's
# repairs (flow/erft_dfe/grt_post.tcl). On run top-22's final layout the
# nine pins read 1.16 to 1.18 times their TT slew at SS, and the global
# routes' estimate read 6% under the extraction at SS, so sign-off's 60 ps at
# TT is about 65 ps here; the bound (TOP_CLOCK_PIN_SLEW, ps) stands under
# that. Registers over it, grouped by 30 um square, get a BUFx8 of their own
# among them.

# The slew at a pin, rise or fall, the worse at any corner, in ps
proc erft_pin_slew {pin} {
  set vertex [lindex [$pin vertices] 0]
  return [sta::time_sta_ui [expr {max([$vertex slew rise max], [$vertex slew fall max])}]]
}

# Register clock pins over the bound: a dict of leaf net -> {iterm x y slew}
proc erft_slow_clock_pins {bound} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
      }
      set pin [sta::find_pin "[$inst getName]/CLK"]
      if {$pin eq "NULL" || $pin eq ""} {
        utl::error FLW 980 "No timing pin for [$inst getName]/CLK."
      }
      set slew [erft_pin_slew $pin]
      if {$slew > $bound} {
        set box [$inst getBBox]
        dict lappend found $net [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] $slew]
      }
    }
  }
  return $found
}

# The worst register clock-pin slew, in ps, and its pin
proc erft_worst_clock_pin_slew {} {
  set worst 0
  set where ""
  foreach pin [all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      continue
    }
    set slew [erft_pin_slew $pin]
    if {$slew > $worst} {
      set worst $slew
      set where [get_full_name $pin]
    }
  }
  return [list $worst $where]
}

# Splits the registers over the bound off their leaves; returns the count of
# new buffers. Parasitics must stand on global routes, and the caller routes
# the new nets.
#
# The new buffer hangs on the leaf itself, one buffer deeper, where the tree
# stage's long leaves take the net ahead of the leaf's buffer: insert_buffer
# is the only edit that the parasitic estimator takes once it has read the
# design. A net changed in the database behind its back is left marked, and
# the next repair or insertion then stops ("EST-0104 inconsistent
# parasitics state", seen in the routed balance's first insertion on run
# top-22's tree). The leaf's wire then carries only the new buffers' inputs,
# and the registers sit on short wires of their own.
proc erft_split_slow_clock_leaves {prefix bound} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  if {[[ord::get_db] findMaster BUFx8_ASAP7_75t_L] eq "NULL"} {
    utl::error FLW 981 "No BUFx8_ASAP7_75t_L in the library."
  }
  set count 0
  dict for {net sinks} [erft_slow_clock_pins $bound] {
    set net_name [$net getName]
    set clusters [dict create]
    foreach sink $sinks {
      lassign $sink iterm x y slew
      dict lappend clusters "[expr {$x / (30 * $dbu)}],[expr {$y / (30 * $dbu)}]" $sink
    }
    dict for {key group} $clusters {
      # At the group's centre, in the row of the register nearest to it; the
      # legaliser then finds the buffer its site
      set sum_x 0
      set sum_y 0
      set worst 0
      foreach sink $group {
        lassign $sink iterm x y slew
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        set worst [expr {max($worst, $slew)}]
      }
      set centre_x [expr {$sum_x / double([llength $group])}]
      set centre_y [expr {$sum_y / double([llength $group])}]
      set row_y ""
      foreach sink $group {
        set y [lindex $sink 2]
        if {$row_y eq "" || abs($y - $centre_y) < abs($row_y - $centre_y)} {
          set row_y $y
        }
      }
      set name ${prefix}_$count
      insert_buffer -net $net_name -load_pins [lmap sink $group {[lindex $sink 0] getName}] \
        -location [list [expr {$centre_x / $dbu}] [expr {$row_y / double($dbu)}]] \
        -buffer_cell BUFx8_ASAP7_75t_L -buffer_name $name -net_name ${name}_net
      set new_net [[lindex $group 0 0] getNet]
      set new_driver [expr {$new_net eq "NULL" ? "NULL" : [$new_net getFirstOutput]}]
      if {$new_net eq $net || $new_driver eq "NULL"
          || [[[$new_driver getInst] getMaster] getName] ne "BUFx8_ASAP7_75t_L"} {
        utl::error FLW 982 "insert_buffer left the registers of $net_name on their leaf."
      }
      puts [format "Clock-pin slew: %d registers of %s, up to %.1f ps against %.1f, on %s at %.1f, %.1f um" \
        [llength $group] $net_name $worst $bound [[$new_driver getInst] getName] [expr {$centre_x / $dbu}] \
        [expr {$row_y / double($dbu)}]]
      incr count
    }
  }
  return $count
}
