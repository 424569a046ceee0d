# erft_tile floorplan: scan flops, tile size and the fixed pins

source [file join [file dirname [info script]] .. common scan_swap.tcl]

# Scan flops
puts "Swapped [swap_scan_flops scan_en] flops for scan flops."

# Synthesis buffers
# Global placement removes them anyway, so they would only inflate the size.
remove_buffers

# Cell area after the swap
set block [ord::get_db_block]
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}

# Tile size
# The core is a 2:3 rectangle, 10 sites wide and 3 rows tall a step, with
# a margin of 20 sites (1.08 um, 4 rows) on every side for the pins. The
# smallest core that holds the cells and the estimated taps at the routed
# target, allowing for what the clock tree and the repairs add after the
# floorplan, is chosen. Taps and endcaps are not inserted yet. tapcell.tcl
# gives each row two endcaps and one tap every 50 um, staggered by 25 um
# from row to row.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set margin [expr {20 * $site_width}]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight]}]
set tap_pitch [expr {50 * [$block getDbUnitsPerMicron]}]
set target [expr {$::env(TILE_ROUTED_UTILIZATION) / 100.0 / $::env(TILE_AREA_GROWTH)}]

set step [expr {int(sqrt($cell_area / $target / 1.5) / (10 * $site_width))}]
while {1} {
  set core_width [expr {$step * 10 * $site_width}]
  set rows [expr {$step * 3}]
  set width [expr {$core_width + 2 * $margin}]
  set height [expr {$rows * $row_height + 2 * $margin}]
  set taps [expr {$rows * (2 + $core_width / $tap_pitch)}]
  set core_area [expr {double($core_width) * $rows * $row_height}]
  set utilization [expr {($cell_area + $taps * $tap_area) / $core_area}]
  if {$utilization <= $target} {
    break
  }
  incr step
}
if {10 * $site_width * 3 != 2 * 3 * $row_height} {
  utl::error FLW 930 "A step of 10 sites by 3 rows is not 2:3 with this site."
}

set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [list 0 0 [expr {$width / $dbu}] [expr {$height / $dbu}]]
set core [list [expr {$margin / $dbu}] [expr {$margin / $dbu}] \
  [expr {($width - $margin) / $dbu}] [expr {($height - $margin) / $dbu}]]
puts [format "Tile %.3f x %.3f um, core %.1f um2, cells %.1f um2, about %d taps, utilization %.2f%%" \
  [lindex $die 2] [lindex $die 3] [expr {$core_area / $dbu / $dbu}] \
  [expr {$cell_area / $dbu / $dbu}] $taps [expr {100 * $utilization}]]

initialize_floorplan -die_area $die -core_area $core -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# Fixed pins
# Samples enter on the south edge in bit order from west to east, spread
# over the core's width. The clock enters in the middle of the north edge.
# pins.tcl puts every other port on the north edge after the first
# placement.
set pin_size {0.024 0.084}
set sample_ports [lsort -dictionary [lmap port [get_ports {sample_in[*]}] {get_full_name $port}]]
lappend sample_ports sample_valid_in
set pitch [expr {$core_width / $dbu / [llength $sample_ports]}]
set x [expr {$margin / $dbu + $pitch / 2}]
foreach port $sample_ports {
  place_pin -pin_name $port -layer M5 -location [list $x 0] -pin_size $pin_size -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

place_pin -pin_name clk -layer M5 -location [list [expr {[lindex $die 2] / 2}] [lindex $die 3]] \
  -pin_size $pin_size -force_to_die_boundary
