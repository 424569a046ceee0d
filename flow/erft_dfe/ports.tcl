# Port buffers before global placement

set block [ord::get_db_block]

# The flow skips inputs under case analysis, but test_mode and scan_en switch
# in the test modes, so they get their buffer here. dont_touch keeps it
# through the buffer removal ahead of timing-driven placement, and the
# supply pins are joined first, since global_connect skips it after that.
foreach name {test_mode scan_en} {
  set net [[$block findBTerm $name] getNet]
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name ${name}_port_buffer
}
global_connect
foreach name {test_mode scan_en} {
  set_dont_touch [get_cells ${name}_port_buffer*]
}

# Clock spine
# The five clock muxes stand side by side in the strip's south band, right
# above the channel where core_clk enters between tiles 3 and 4, so that the
# trunks to the tiles start from one point. They are fixed before placement.
set tile_row {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "erft_tile"} {
    lappend tile_row [$inst getBBox]
  }
}
set tile_top [tcl::mathfunc::max {*}[lmap box $tile_row {$box yMax}]]
set clock_pin [lindex [[$block findBTerm core_clk] getBPins] 0]
set spine_x [[$clock_pin getBBox] xCenter]
set muxes {}
foreach inst [$block getInsts] {
  if {[string match *u_clock_mux.mux [$inst getName]] || [string match *u_axi_clock_mux.mux [$inst getName]]} {
    lappend muxes $inst
  }
}
if {[llength $muxes] != 5} {
  utl::error FLW 930 "Found [llength $muxes] clock muxes, expected 5."
}
# The row must hold all five with a micron to spare at each end, since
# with 7.2 um channels the channel's own rows are too short for them
# (DPL-0033, a mux over the tap cell at a row end).
set mux_span [expr {5 * ([[[lindex $muxes 0] getMaster] getWidth] + [[[lindex [$block getRows] 0] getSite] getWidth])}]
set spare [expr {[$block getDbUnitsPerMicron] + $mux_span / 2}]
set chosen ""
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  set box [$row getBBox]
  if {$row_y >= $tile_top + 4 * [[$row getSite] getHeight] &&
      [$box xMin] < $spine_x - $spare && [$box xMax] > $spine_x + $spare &&
      ($chosen eq "" || $row_y < [lindex [$chosen getOrigin] 1])} {
    set chosen $row
  }
}
if {$chosen eq ""} {
  utl::error FLW 931 "No row above the tiles for the clock muxes."
}
lassign [$chosen getOrigin] row_x mux_y
set site_width [[$chosen getSite] getWidth]
set mux_width [[[lindex $muxes 0] getMaster] getWidth]
set mux_x [expr {$spine_x - 5 * ($mux_width + $site_width) / 2}]
set mux_x [expr {$row_x + (($mux_x - $row_x) / $site_width) * $site_width}]

# Clear of the row's tap cells, which are fixed already
set moved 1
while {$moved} {
  set moved 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[string match TAPCELL* [[$inst getMaster] getName]] &&
        [$box yMin] == $mux_y && [$box xMax] > $mux_x && [$box xMin] < $mux_x + $mux_span} {
      set mux_x [expr {$row_x + int(ceil(([$box xMax] - $row_x) / double($site_width))) * $site_width}]
      set moved 1
    }
  }
}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $muxes] {
  $inst setOrient [$chosen getOrient]
  $inst setLocation $mux_x $mux_y
  $inst setPlacementStatus FIRM
  puts "Clock mux [$inst getName] at [expr {$mux_x / 1000.0}] [expr {$mux_y / 1000.0}]"
  set mux_x [expr {$mux_x + $mux_width + $site_width}]
}
