# Die and core of the top, sized from the tile abstract and the synthesized cells
#
# The tiles stand in one row on the core's south edge and the strip above
# them is as tall as the SRAMs and their halos need. The core is then exactly
# the tile row, so the channel between tiles is the one free size: we set it
# so that the cells, taps, tiles and SRAMs cover 53% of the core, as the
# placement check counts utilization.

source [file join [file dirname [info script]] .. common scan_swap.tcl]
source [file join [file dirname [info script]] .. common vt_swap.tcl]

# Scan flops and Vt ahead of sizing, since the swap adds area. ABC picks SLVT
# wherever area allows, and timing repair later chooses SLVT where needed.
# The reset synchronizers stay off the chains.
puts "Swapped [swap_scan_flops scan_en *reset_sync.stages*] flops for scan flops."
puts "Moved [swap_vt SL L] cells from SLVT to LVT."

set block [ord::get_db_block]
set site_width 0.054
set row_height 0.27
set tile_step_grid 0.432
set track_grid 0.048
set margin_x 0.864
set margin_y 1.08
set halo [lindex $::env(MACRO_PLACE_HALO) 1]
set target_utilization 0.53
set channel_limit 10.0
set tap_distance 25.0

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 1 "No LEF view of $name is loaded"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# Macros and cells from the netlist
set tiles 0
set macro_area 0.0
set cell_area 0.0
set sram_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master getName] eq "erft_tile"} {
    incr tiles
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    set sram_height [expr {max($sram_height, [lindex [master_size [$master getName]] 1])}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$tiles != 8} {
  utl::error FLW 2 "Expected 8 instances of erft_tile, found $tiles"
}
lassign [master_size erft_tile] tile_width tile_height

# Core height: the tile row and the strip
# The SRAMs stand over the north pins of tiles 0 and 1 and block M1 to M4,
# so the strip keeps a band between the tile row and the SRAMs where those
# pins escape. Without it, global routing of run top-2 overflowed in 13,000
# places, nearly all over tiles 0 and 1 and above the SRAMs. The band is also
# the only place where M2 and M4 cross the SRAM block from west to east:
# with 12 um, run top-4 still overflowed over the eye monitor's SRAMs, where
# the west pins' nets and all the SRAMs' own nets pass on M6 alone. At 22 um
# it adds about 900 horizontal tracks there, and brings the top's
# utilization down to the 53% that the channels at their limit could not.
set pin_band 22.0
set strip_height [snap_up [expr {$sram_height + 2 * $halo + $pin_band + $track_grid}] $row_height]

# Sample band
# Under the tile row, three rows below the tiles' halo hold the buffers of
# the ffe_sample ports, each right under the tile pin that it drives.
set sample_band [snap_up [expr {$halo + 3 * $row_height}] $row_height]
set core_height [snap_up [expr {$sample_band + $tile_height + $strip_height}] $row_height]

# Channel width for the target utilization, with the taps that the rows will get
set tap_area [expr {0.108 * $row_height}]
set strip_rows [expr {round($strip_height / $row_height)}]
set channel_rows [expr {round($tile_height / $row_height)}]
set channel 0.0
for {set pass 0} {$pass < 3} {incr pass} {
  set core_width [expr {8 * $tile_width + 7 * $channel}]
  set taps [expr {($strip_rows + 3) * ($core_width / (2 * $tap_distance) + 10) + $channel_rows * 7 * 2}]
  set fixed_area [expr {$macro_area + $cell_area + $taps * $tap_area}]
  set channel [expr {($fixed_area / $target_utilization / $core_height - 8 * $tile_width) / 7}]
}
set channel [expr {min(max($channel, 2 * $halo), $channel_limit)}]

# Tile step on the site and M5 track grid, so that pins line up with tracks
set tile_step [snap_up [expr {$tile_width + $channel}] $tile_step_grid]
if {$tile_step - $tile_width > $channel_limit} {
  set tile_step [expr {$tile_step - $tile_step_grid}]
}
set channel [expr {$tile_step - $tile_width}]
set core_width [snap_up [expr {7 * $tile_step + $tile_width}] $site_width]

set core_area [expr {$core_width * $core_height}]
set utilization [expr {($macro_area + $cell_area + $taps * $tap_area) / $core_area}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
set ::env(TILE_STEP) [format "%.3f" $tile_step]
set ::env(STRIP_HEIGHT) [format "%.3f" $strip_height]
set ::env(SAMPLE_BAND) [format "%.3f" $sample_band]

puts [format "Tile %.3f x %.3f um, channel %.3f um, tile step %.3f um" \
  $tile_width $tile_height $channel $tile_step]
puts [format "Core %.3f x %.3f um (strip %.3f um, sample band %.3f um), die %.3f x %.3f um" \
  $core_width $core_height $strip_height $sample_band $die_width $die_height]
puts [format "Cells %.1f um2, macros %.1f um2, taps about %.1f um2, utilization %.1f%%" \
  $cell_area $macro_area [expr {$taps * $tap_area}] [expr {100 * $utilization}]]
