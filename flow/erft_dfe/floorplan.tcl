# Tiles, SRAMs, channel blockages and pins of the top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set halo [lindex $::env(MACRO_PLACE_HALO) 1]
set tile_step $::env(TILE_STEP)
set track_grid 0.048
set macro_grid 0.432

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
}

proc width_of {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc height_of {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Tiles, west to east by their index
set tiles {}
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "erft_tile"} {
    if {![regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
      utl::error FLW 10 "Tile instance [$inst getName] has no index in its name"
    }
    lappend tiles [list $index $inst]
  } elseif {[$master isBlock]} {
    lappend srams [list [height_of $inst] [$inst getName] $inst]
  }
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] {lindex $entry 1}]

set tile_bottom [expr {$core_bottom + $::env(SAMPLE_BAND)}]
foreach inst $tiles {
  set x [expr {$core_left + [lsearch $tiles $inst] * $tile_step}]
  place_fixed $inst $x $tile_bottom R0
}
set tile_width [width_of [lindex $tiles 0]]
set tile_top [expr {$tile_bottom + [height_of [lindex $tiles 0]]}]

# SRAMs at the west end of the strip, in facing pairs that share a channel.
# The 84 um macros stand alone, and the two 42 um ones are stacked as one column.
set srams [lsort -real -decreasing -index 0 [lsort -index 1 $srams]]
set tall [lmap entry [lrange $srams 0 2] {lindex $entry 2}]
set short [lmap entry [lrange $srams 3 end] {lindex $entry 2}]
if {[llength $tall] != 3 || [llength $short] != 2} {
  utl::error FLW 11 "Expected three 256x128 and two 256x64 SRAMs"
}
set columns [list [list [lindex $tall 0]] [list [lindex $tall 1]] [list [lindex $tall 2]] $short]

# Each channel holds about five hold buffers for every SRAM input, at a low
# fill, because the repair that adds them comes after placement.
set buffer_area [expr {0.216 * 0.27}]
# The channel also carries each pin's route on M3, M5 and M7 down to the
# band under the SRAMs or up to M6 over them. At 8.2 um, run top-4 overflowed
# on M4 and M5 in the channel that holds three SRAMs' pins. The strip is as
# wide as the tile row, so a wider channel costs no core area.
set min_channel 16.0
set buffer_fill 0.25
set sram_height [height_of [lindex $tall 0]]
proc input_count {insts} {
  set count 0
  foreach inst $insts {
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr count
      }
    }
  }
  return $count
}

# The SRAMs stand against the core's north edge, so that no sliver of rows
# or straps is left above them.
set west_band 15.0
set sram_bottom [expr {floor(($core_top - $halo - $sram_height) / $track_grid + 1e-9) * $track_grid}]
if {$sram_bottom < $tile_top + $halo - 1e-6} {
  utl::error FLW 12 "The strip is too short for the SRAMs and their halos"
}
set x [snap_up [expr {$core_left + $west_band}] $macro_grid]
set channels {}
foreach {west east} $columns {
  set inputs [input_count [concat $west $east]]
  set channel [snap_up [expr {max($min_channel, 2 * $halo + 5 * $inputs * $buffer_area / ($buffer_fill * $sram_height))}] $macro_grid]
  foreach inst $west {
    place_fixed $inst $x $sram_bottom MY
  }
  set x [expr {$x + [width_of [lindex $west 0]]}]
  lappend channels [list $x [expr {$x + $channel}]]
  set x [expr {$x + $channel}]
  # Stacked SRAMs stand a halo apart. Abutted, the upper one's lowest pin
  # (rd_out[0] on M4, at the shared edge) broke M4 spacing to the lower one,
  # the one router marker left in runs top-6 to top-10.
  set gap [snap_up $halo $track_grid]
  set stack [expr {([llength $east] - 1) * $gap}]
  foreach inst $east {
    set stack [expr {$stack + [height_of $inst]}]
  }
  set y [expr {floor(($core_top - $halo - $stack) / $track_grid + 1e-9) * $track_grid}]
  if {$y < $tile_top + $halo - 1e-6} {
    utl::error FLW 15 "The strip is too short for the stacked SRAMs and their halos"
  }
  foreach inst $east {
    place_fixed $inst $x $y R0
    set y [expr {$y + [height_of $inst] + $gap}]
  }
  set x [expr {$x + [width_of [lindex $east 0]] + 2 * $halo}]
  puts [format "SRAM channel %.3f um for %d inputs" $channel $inputs]
}

# Rows stop a halo short of every macro. We cut them here because cut_rows
# leaves rows inside a macro where the halos of several macros overlap (rows
# above tile 0 between the SRAMs). A row that only touches a halo is cut as
# well, so that no rail ends where the straps are trimmed at that halo.
set blocked {}
foreach inst [concat $tiles [lmap entry $srams {lindex $entry 2}]] {
  set box [$inst getBBox]
  lappend blocked [list [expr {[$box xMin] - [dbu $halo]}] [expr {[$box yMin] - [dbu $halo]}] \
    [expr {[$box xMax] + [dbu $halo]}] [expr {[$box yMax] + [dbu $halo]}]]
}
set touch [dbu 0.05]
set shortest [dbu 1.0]
foreach row [$block getRows] {
  set box [$row getBBox]
  set cuts {}
  foreach shape $blocked {
    lassign $shape x0 y0 x1 y1
    if {$y0 < [$box yMax] + $touch && $y1 > [$box yMin] - $touch && $x0 < [$box xMax] && $x1 > [$box xMin]} {
      lappend cuts [list $x0 $x1]
    }
  }
  if {![llength $cuts]} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set origin [$box xMin]
  set free {}
  set start $origin
  foreach cut [lsort -integer -index 0 $cuts] {
    lassign $cut x0 x1
    if {$x0 > $start} {
      lappend free [list $start $x0]
    }
    set start [expr {max($start, $x1)}]
  }
  if {$start < [$box xMax]} {
    lappend free [list $start [$box xMax]]
  }
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set piece 0
  foreach segment $free {
    lassign $segment x0 x1
    set x0 [expr {$origin + int(ceil(($x0 - $origin) / double($site_width))) * $site_width}]
    set sites [expr {int(floor(($x1 - $x0) / double($site_width)))}]
    if {$sites * $site_width >= $shortest} {
      odb::dbRow_create $block ${name}_[incr piece] $site $x0 $y $orient HORIZONTAL $sites $site_width
    }
  }
}

# Keep unrelated cells out of the SRAM channels: a soft blockage binds only
# global placement, so the hold buffers that repair adds later can still go there.
foreach channel $channels {
  lassign $channel left right
  set blockage [odb::dbBlockage_create $block [dbu [expr {$left + $halo}]] [dbu $sram_bottom] \
    [dbu [expr {$right - $halo}]] [dbu [expr {$sram_bottom + $sram_height}]]]
  $blockage setSoft
}

# Pins
proc pin_at {name layer x y} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [expr {[$tech_layer getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  if {[$tech_layer getDirection] eq "VERTICAL"} {
    set size [list $width 0.2]
  } else {
    set size [list 0.2 $width]
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set x [expr {min(max($x, [lindex $size 0] / 2), [$die xMax] / double($dbu) - [lindex $size 0] / 2)}]
  set y [expr {min(max($y, [lindex $size 1] / 2), [$die yMax] / double($dbu) - [lindex $size 1] / 2)}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
}

proc tile_pin_layer {iterm} {
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getDirection] eq "VERTICAL"} {
        return [$layer getName]
      }
    }
  }
  return M5
}

# Samples enter right under the tile pins that they feed. A port that feeds
# several tiles (ffe_valid) enters in the middle channel, beside core_clk.
set middle [expr {$core_left + 4 * $tile_step - ($tile_step - $tile_width) / 2}]
foreach inst $tiles {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    if {[$box yMin] > [dbu [expr {$tile_bottom + 1.0}]]} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {[llength [$net getITerms]] == 1} {
        pin_at [$bterm getName] [tile_pin_layer $iterm] [expr {[$box xCenter] / double($dbu)}] 0
      } else {
        pin_at [$bterm getName] M5 [expr {$middle - 1.2}] 0
      }
    }
  }
}
pin_at core_clk M5 $middle 0

# Decisions leave on the north edge above the tile that made them
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^fec_symbol\[(\d+)\]$} $name -> bit]} {
    set tile [expr {$bit / 12}]
    set x [expr {$core_left + $tile * $tile_step + 1.0 + ($bit % 12) * ($tile_width - 2.0) / 12}]
    pin_at $name M5 [expr {round($x / $track_grid) * $track_grid + 0.012}] $die_top
  }
}
pin_at fec_valid M5 [expr {round($middle / $track_grid) * $track_grid + 0.012}] $die_top

# Bus, test and scan pins on the west edge, over the strip
set west_pins {}
foreach pattern {axi_clk test_clk* core_rst_n axi_rst_n test_mode scan_en tdr_* s_axi_* scan_in* scan_out*} {
  foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] {
    expr {[string match $pattern [$bterm getName]] ? [$bterm getName] : [continue]}
  }]] {
    if {[lsearch -exact $west_pins $bterm] < 0} {
      lappend west_pins $bterm
    }
  }
}
set pitch [expr {floor(($core_top - $tile_top - 2.0) / [llength $west_pins] / $track_grid) * $track_grid}]
if {$pitch < 2 * $track_grid} {
  utl::error FLW 13 "[llength $west_pins] west pins do not fit over the strip"
}
set y [expr {$core_top - 1.0}]
foreach name $west_pins {
  pin_at $name M4 0 [expr {round(($y - 0.012) / $track_grid) * $track_grid + 0.012}]
  set y [expr {$y - $pitch}]
}

# Every pin must be placed here, since the flow's pin placer is skipped
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 14 "Pin [$bterm getName] has no place in the floorplan"
  }
}
