# erft_dfe after the clock tree: SRAM clocks, tile trunks, balancing, repair

source [file join [file dirname [info script]] .. common clock_balance.tcl]

set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The nearest x to a buffer's place in the row at y that no SRAM or its
# halo covers, since the SRAMs reach down to the tile row at the west end
proc clear_of_srams {x y width} {
  set block [ord::get_db_block]
  if {![info exists ::env(SRAM_HALO)]} {
    utl::error FLW 923 "SRAM_HALO is not set at the clock tree stage."
  }
  set halo [expr {round($::env(SRAM_HALO) * [$block getDbUnitsPerMicron])}]
  set moved 1
  while {$moved} {
    set moved 0
    foreach inst [$block getInsts] {
      if {![string match fakeram* [[$inst getMaster] getName]]} {
        continue
      }
      set box [$inst getBBox]
      set left [expr {[$box xMin] - $halo - $width}]
      set right [expr {[$box xMax] + $halo + $width}]
      if {$y >= [$box yMin] - $halo && $y <= [$box yMax] + $halo && $x > $left && $x < $right} {
        set x [expr {$x - $left < $right - $x ? $left : $right}]
        set moved 1
      }
    }
  }
  return $x
}

# The nearest x to x in the row at y, within the core, that no SRAM or its
# halo covers. clear_of_srams steps off one SRAM at a time and can swing for
# ever between two SRAMs whose halos meet, as in the SRAM column at the west
# end; this one tries places outwards, 1 um at a time.
proc free_spot {x y width} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round($::env(SRAM_HALO) * $dbu)}]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $halo - $width}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo + $width}] [expr {[$box yMax] + $halo}]]
    }
  }
  for {set step 0} {$step <= 600} {incr step} {
    foreach sign {1 -1} {
      set candidate [expr {$x + $sign * $step * $dbu}]
      if {$candidate < [$core xMin] + $width || $candidate > [$core xMax] - 2 * $width} {
        continue
      }
      set free 1
      foreach box $boxes {
        lassign $box left bottom right top
        if {$y >= $bottom && $y <= $top && $candidate > $left && $candidate < $right} {
          set free 0
          break
        }
      }
      if {$free} {
        return $candidate
      }
    }
  }
  utl::error FLW 927 "No place clear of the SRAMs within 600 um of [expr {$x / $dbu}], [expr {$y / $dbu}] um."
}

# The first net at or above a net whose driver is not a tree buffer
proc clock_root_net {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Group muxes on one net
# The tree builder delays the inputs of the group muxes whose tiles are off
# the tree, to match the top's own tree behind group 0. All four muxes are
# put back on the net ahead of group 0's, and the delay buffers that then
# drive nothing are removed.
set first_mux [$block findInst {g_group\[0\].u_clock_mux.mux}]
if {$first_mux eq "NULL"} {
  utl::error FLW 924 "No clock mux for group 0."
}
set spine_net [[$first_mux findITerm B1] getNet]
for {set group 1} {$group < 4} {incr group} {
  set pin [[$block findInst "g_group\\\[$group\\\].u_clock_mux.mux"] findITerm B1]
  $pin disconnect
  $pin connect $spine_net
}

# test_clk[0] is also the TDR's clock, whose tree the builder buffers from
# the port, and the balancing below delays that tree by about 400 ps to meet
# the others. The test inputs of group 0's mux and the AXI mux go back on the
# port's own net, so that in the test modes group 0 gets test_clk[0] as
# early as the other groups get theirs. Run top-4 had them behind the delay,
# and capture hold from tiles 2 to 7 into the top missed by about 500 ps.
set test_clock_net [[$block findBTerm {test_clk[0]}] getNet]
foreach name {{g_group\[0\].u_clock_mux.mux} u_axi_clock_mux.mux} {
  set mux [$block findInst $name]
  if {$mux eq "NULL"} {
    utl::error FLW 925 "No clock mux $name."
  }
  foreach iterm [$mux getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || $net eq $test_clock_net} {
      continue
    }
    if {[clock_root_net $net] eq $test_clock_net} {
      $iterm disconnect
      $iterm connect $test_clock_net
      puts "Put $name [[$iterm getMTerm] getName] back on [$test_clock_net getName]."
    }
  }
}

set removed 1
set buffers_removed 0
while {$removed} {
  set unloaded {}
  foreach inst [$block getInsts] {
    if {![regexp {^(delaybuf|clkbuf)} [$inst getName]]} {
      continue
    }
    set out [[$inst findITerm Y] getNet]
    if {$out eq "NULL" || ([llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0)} {
      lappend unloaded [list $inst $out]
    }
  }
  foreach entry $unloaded {
    lassign $entry inst out
    odb::dbInst_destroy $inst
    if {$out ne "NULL"} {
      odb::dbNet_destroy $out
    }
  }
  set removed [llength $unloaded]
  incr buffers_removed $removed
}
puts "Put the group muxes on [$spine_net getName] and removed $buffers_removed unloaded tree buffers."

# test_clk[0] to the group 0 and AXI muxes
# The port sits at the die's north-west corner and the two muxes at the
# strip's middle, 320 um away. On one wire their inputs saw 467 ps of slew
# and 330 ps of delay in run top-6, so in shift group 0's registers took
# test_clk[0] 390 ps after the TDR's. A chain of BUFx12, one every 80 um or
# less from the port to the muxes, drives them now.
proc buffer_chain {net loads name master_name reach} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set source [$net getFirstOutput]
  if {$source ne "NULL"} {
    lassign [centre [[$source getInst] getBBox]] x0 y0
  } else {
    lassign [centre [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]] x0 y0
  }
  set x1 0
  set y1 0
  foreach iterm $loads {
    lassign [centre [[$iterm getInst] getBBox]] x y
    set x1 [expr {$x1 + $x / [llength $loads]}]
    set y1 [expr {$y1 + $y / [llength $loads]}]
  }
  set core [$block getCoreArea]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {int(ceil($length / ($reach * [$block getDbUnitsPerMicron]))) + 1}]
  set current $net
  for {set stage 0} {$stage < $stages} {incr stage} {
    set fraction [expr {$stages == 1 ? 1.0 : double($stage) / ($stages - 1)}]
    set x [expr {round($x0 + ($x1 - $x0) * $fraction)}]
    set y [expr {round($y0 + ($y1 - $y0) * $fraction)}]
    set x [expr {min(max($x, [$core xMin] + [$master getWidth]), [$core xMax] - 2 * [$master getWidth])}]
    set y [expr {min(max($y, [$core yMin] + $row_height), [$core yMax] - 2 * $row_height)}]
    set x [free_spot $x $y [$master getWidth]]
    set buffer [odb::dbInst_create $block $master ${name}_$stage]
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $current
    set current [odb::dbNet_create $block ${name}_${stage}_net]
    $current setSigType CLOCK
    [$buffer findITerm Y] connect $current
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $current
  }
  puts [format "%s: %d buffers over %.1f um to %d loads" $name $stages \
    [expr {$length / double([$block getDbUnitsPerMicron])}] [llength $loads]]
}
set mux_inputs {}
foreach iterm [$test_clock_net getITerms] {
  if {[string match *clock_mux* [[$iterm getInst] getName]]} {
    lappend mux_inputs $iterm
  }
}
if {[llength $mux_inputs] != 2} {
  utl::error FLW 926 "Expected two clock mux inputs on [$test_clock_net getName], found [llength $mux_inputs]."
}
buffer_chain $test_clock_net $mux_inputs clock_port_test_clk0 BUFx12_ASAP7_75t_L 80

# SRAM clocks
# Each SRAM gets a buffer of its own beside its clock pin, driven from the
# net that feeds the nearest leaf buffer of its clock's register tree, so
# that it takes the clock in step with that leaf. Hung on the leaf itself in
# run top-8, the SRAM pins loaded their leaves to 230 to 254 ps of slew at SS,
# and the 24 registers on those leaves missed the clock slew limit.
set leaves {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves [list $net [centre [[$driver getInst] getBBox]] [[clock_root_net $net] getName]]
      break
    }
  }
}
set sram_buffers 0
foreach entry $::macro_clocks {
  lassign $entry name root
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] eq "erft_tile"} {
    continue
  }
  lassign [centre [[$inst findITerm clk] getBBox]] x y
  set best ""
  foreach leaf $leaves {
    lassign $leaf net position leaf_root
    if {$leaf_root ne $root} {
      continue
    }
    set distance [expr {abs([lindex $position 0] - $x) + abs([lindex $position 1] - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  if {$best eq ""} {
    utl::error FLW 921 "No leaf of the $root tree for SRAM $name."
  }
  set leaf_buffer [[[lindex $best 0] getFirstOutput] getInst]
  set feed [[$leaf_buffer findITerm A] getNet]
  set sram_master [$leaf_buffer getMaster]
  set buffer_name sram_clock_buffer_[incr sram_buffers]
  set buffer [odb::dbInst_create $block $sram_master $buffer_name]
  set buffer_x [free_spot $x $y [$sram_master getWidth]]
  $buffer setLocation [expr {$buffer_x - [$sram_master getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  set sram_net [odb::dbNet_create $block ${buffer_name}_net]
  $sram_net setSigType CLOCK
  [$buffer findITerm Y] connect $sram_net
  [$inst findITerm clk] connect $sram_net
  puts [format "SRAM %s clocked by %s from %s, beside leaf %s %.1f um away" $name $buffer_name [$feed getName] \
    [[lindex $best 0] getName] [expr {[lindex $best 1] / 1000.0}]]
}

# The net right after a tree's mux or port, through buffers and gates
proc clock_tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } elseif {[string match ICG* $master]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } else {
      return $net
    }
  }
}

proc tree_of_pin {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  return [[clock_tree_root [[$inst findITerm CLK] getNet]] getName]
}

# Long leaves
# The tree builder gave a few small gated trees leaves that reach 90 to
# 125 um, where the output registers sit at the die's edges and the state
# registers by the tiles: in run top-6 the fec_symbol registers saw 196 ps of
# clock slew against 60 and stood 56 ps from the mean against 47. Sinks of a
# leaf more than 50 um from its buffer get a BUFx8 of their own among them,
# one for each 30 um square that holds some. The tree builder's dummy loads
# (clkload*) don't count: in run top-7 they kept the leaf of fec_symbol[0] to
# [11], 111 um from its buffer, whole, at 172 ps of slew.
# At sign-off on run top-10, 17 register clock pins stood over 60 ps at TT.
# Four sat on a leaf of u_adapt.pair_clock 47 um from its buffer (71 ps), so
# a leaf's reach is now 30 um. The others hung on trunks, nets that also
# drive tree buffers, which this split had passed over: the tree builder left
# u_axi_regs.request_data[0] 112 um from a BUFx12 of axi_clock (133.5 ps),
# tile_state[8] to [15] 28 to 42 um from a trunk buffer of tile_state_clock
# (64 to 79 ps) and fec_symbol[17] to [23] 27 to 30 um from one of
# output_clock (60 to 71 ps). Registers on a trunk more than 20 um from its
# buffer are split off the same way; the tree's buffers, gates and macros
# there stay.
# A leaf's new buffer is driven from the net ahead of the leaf's own, so its
# sinks keep their depth. Hung on the leaf itself, one buffer deeper, the 27
# split leaves of run top-10 were the latest leaves of its tree on global
# routes (up to 1,031 ps against a target of 846.9). With 80 such splits in
# run top-11 (reach 30 um) the routed balance aimed at 898.9 ps with 1,079
# delay buffers, against 846.9 ps and 607 in top-10, and global routing
# ended 53 ps further from setup. A trunk's registers go one buffer deeper,
# nearer the depth of the leaves.
set split_count 0
set split_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [centre [[$driver getInst] getBBox]] driver_x driver_y
  set leaf 1
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[string match clkload* [[$iterm getInst] getName]]} {
      continue
    }
    if {[[$iterm getMTerm] getName] ne "CLK"} {
      set leaf 0
      continue
    }
    lappend sinks $iterm
  }
  set reach [expr {($leaf ? 30 : 20) * $dbu}]
  set clusters [dict create]
  foreach iterm $sinks {
    if {!$leaf && ![regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [centre [[$iterm getInst] getBBox]] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
      dict lappend clusters "[expr {$x / (30 * $dbu)}],[expr {$y / (30 * $dbu)}]" [list $iterm $x $y]
    }
  }
  if {[dict size $clusters] == 0} {
    continue
  }
  dict for {key sinks} $clusters {
    set x 0
    set y 0
    foreach sink $sinks {
      set x [expr {$x + [lindex $sink 1] / [llength $sinks]}]
      set y [expr {$y + [lindex $sink 2] / [llength $sinks]}]
    }
    set x [free_spot $x $y [$split_master getWidth]]
    set buffer [odb::dbInst_create $block $split_master clock_leaf_split_$split_count]
    $buffer setLocation [expr {$x - [$split_master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    if {$leaf} {
      [$buffer findITerm A] connect [[[$driver getInst] findITerm A] getNet]
    } else {
      [$buffer findITerm A] connect $net
    }
    set branch [odb::dbNet_create $block clock_leaf_split_${split_count}_net]
    $branch setSigType CLOCK
    [$buffer findITerm Y] connect $branch
    foreach sink $sinks {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $branch
    }
    puts [format "Long %s %s: %d sinks around %.1f, %.1f um on clock_leaf_split_%d" [expr {$leaf ? "leaf" : "trunk"}] [$net getName] \
      [llength $sinks] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $split_count]
    incr split_count
  }
}
puts "Split $split_count clusters off long leaves and trunks."

# Gated branches inside each of the top's own trees
set ::clock_balance_prefix clock_gate_balance
set trees [dict create]
foreach branch [clock_gate_branches] {
  dict lappend trees [tree_of_pin [lindex $branch 2 0]] $branch
}
dict for {root branches} $trees {
  puts "Clock balance: gated branches of $root"
  balance_clock_branches $branches slow BUFx2_ASAP7_75t_L 6
}

# Tile trunks
# Every tile gets the same number of buffers from its group's mux to its
# clock pin, spaced evenly along the strip's south band, so that the trunks
# differ mainly in wire and the balancing below evens out the rest.
set trunk_stages 6
set trunk_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set tile_branches {}
set tile_latency [string trim [read [open $::env(TILE_LATENCY)]]]
if {![string is double -strict $tile_latency]} {
  utl::error FLW 922 "No tile latency in $::env(TILE_LATENCY)."
}
if {$tile_latency < 1e-6} {
  set tile_latency [expr {$tile_latency * 1e12}]
}
puts [format "Tile insertion delay %.1f ps (slow)" $tile_latency]
foreach entry $::macro_clocks {
  lassign $entry name root
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne "erft_tile"} {
    continue
  }
  set net [$block findNet $root]
  lassign [centre [[[$net getFirstOutput] getInst] getBBox]] mux_x mux_y
  set pin [$inst findITerm clk]
  lassign [centre [$pin getBBox]] pin_x pin_y
  regexp {g_tile\\?\[(\d+)\\?\]} $name -> tile
  for {set stage 1} {$stage <= $trunk_stages} {incr stage} {
    set buffer [odb::dbInst_create $block $trunk_master clock_trunk_${tile}_$stage]
    set x [expr {$mux_x + ($pin_x - $mux_x) * $stage / $trunk_stages}]
    set y [expr {$stage == $trunk_stages ? $pin_y + 2 * $row_height : $mux_y}]
    set x [clear_of_srams $x $y [$trunk_master getWidth]]
    $buffer setLocation [expr {$x - [$trunk_master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block clock_trunk_${tile}_${stage}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  $pin connect $net
  lappend tile_branches [list $name [list $pin] [list [sta::find_pin "[$inst getName]/clk"]] $tile_latency \
    [$trunk_master getName]]
}
global_connect

# Trees against the tiles
# Each tree of the top gets its delay right after its mux or port, and each
# tile at the end of its trunk, until the registers of both levels meet the
# latest branch.
# test_clk[0]'s own tree holds the TDR. In func its clock stands alone, but in
# shift and capture the TDR's registers share test_clk[0] with group 0's, which
# take it through the buffer chain and group 0's mux. Run top-7 put the TDR's
# delay at the port, ahead of the chain too, and in shift at SS the TDR's
# registers took the clock 715 ps ahead of the mean (port skew, against 250).
# Its delay now goes after the chain's start, and it aims at the latest branch
# plus the time by which test_clk[0] reaches group 0's mux after core_clk.
estimate_parasitics -placement
sta::worst_slack_cmd max
set group0_mux [$block findInst {g_group\[0\].u_clock_mux.mux}]
set test_arrival ""
set core_arrival ""
foreach iterm [$group0_mux getITerms] {
  set net [$iterm getNet]
  if {![$iterm isInputSignal] || $net eq "NULL"} {
    continue
  }
  set pin [get_pins "[$group0_mux getName]/[[$iterm getMTerm] getName]"]
  if {$net eq $spine_net} {
    set core_arrival [clock_pin_arrival $pin slow]
  } elseif {[$net getFirstOutput] ne "NULL" &&
            [string match clock_port_test_clk0* [[[$net getFirstOutput] getInst] getName]]} {
    set test_arrival [clock_pin_arrival $pin slow]
  }
}
if {$test_arrival eq "" || $core_arrival eq ""} {
  utl::error FLW 927 "No clock arrival at group 0's mux inputs (test $test_arrival, core $core_arrival)."
}
set test_lag [expr {$test_arrival - $core_arrival}]
puts [format "test_clk\[0\] reaches group 0's mux %.1f ps after core_clk (slow)" $test_lag]

set tree_branches {}
set trees [dict create]
foreach branch [clock_gate_branches] {
  foreach pin [lindex $branch 2] {
    dict lappend trees [tree_of_pin $pin] $pin
  }
}
dict for {root pins} $trees {
  set net [$block findNet $root]
  set loads {}
  foreach iterm [$net getITerms] {
    set load_master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isOutputSignal] || [string match clock_trunk* [[$iterm getInst] getName]] ||
        [string match clock_port_test_clk0* [[$iterm getInst] getName]] || [string match AO22* $load_master]} {
      continue
    }
    lappend loads $iterm
  }
  set offset [expr {$net eq $test_clock_net ? -$test_lag : 0}]
  lappend tree_branches [list $root $loads $pins $offset]
}
set ::clock_balance_prefix clock_tree_balance
balance_clock_branches [concat $tree_branches $tile_branches] slow BUFx2_ASAP7_75t_L 8

# The top's chains in runs of one clock leaf, ahead of the hold repair
source [file join [file dirname [info script]] .. common scan_stitch.tcl]
set scan_in {}
set scan_out {}
for {set chain 0} {$chain < 10} {incr chain} {
  lappend scan_in "scan_in\[$chain\]"
  lappend scan_out "scan_out\[$chain\]"
}
reorder_scan_chains_by_leaf $scan_in $scan_out

# Port budgets against the balanced tree, then repair
# The scan links need a hold buffer or two each, which ran past the default
# cap of 20% new buffers (RSZ-0060 at 9,610), so the cap is raised and the
# HB delay cells, barred with the other cells under x1, are freed here.
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# test_mode
# The flow holds test_mode at 0, and its repair skips a net under case
# analysis: in run top-6 one port buffer drove its 19 loads across 580 um,
# and sign-off read 5.27 ns of slew there. Freed for one repair_design, the
# net gets its tree; the SDC read again holds it once more.
unset_case_analysis [get_ports test_mode]
repair_design -verbose
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# Scan port buffers
# In run top-13 the scan_in port buffers stood at 3_place and were gone at
# 4_cts. Sign-off then failed port_buffers on 9 ports and read -105.4 ps of
# shift hold at SS from scan_in[9], which drove its first SI directly. Run
# top-14, with this dont_touch, lost them too: the scan reorder above had
# removed them (fixed in flow/common/scan_stitch.tcl). The dont_touch stays,
# so that the setup repair below cannot remove them either.
set_dont_touch [get_cells -quiet {scan_in_*_port_buffer scan_out_*_port_buffer}]

unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing_helper -max_buffer_percent 40

set result [catch {detailed_placement} message]
if {$result != 0} {
  error "Detailed placement after the clock tree failed: $message"
}
check_placement -verbose

# Names
# The tree builder names its buffers and nets after the port, with its
# brackets (clkbuf_0_test_clk[0]_regs and the like). Sign-off's extraction
# and power read such names apart from their layout (run top-6), so every
# bracket in a name that no port gives is dropped.
set renamed 0
proc unbracketed {name} {
  return [string map {\\ "" [ "" ] ""} $name]
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[llength [$net getBTerms]] || ![regexp {[][]} $name] || ![regexp {clk|clock} $name]} {
    continue
  }
  set new [unbracketed $name]
  while {[$block findNet $new] ne "NULL"} {
    append new _
  }
  $net rename $new
  incr renamed
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(clkbuf|delaybuf|clock)} $name] || ![regexp {[][]} $name]} {
    continue
  }
  set new [unbracketed $name]
  while {[$block findInst $new] ne "NULL"} {
    append new _
  }
  $inst rename $new
  incr renamed
}
puts "Renamed $renamed clock tree nets and cells without brackets."
