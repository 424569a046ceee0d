# Power grid of the top: the tiles' grid ends on M6, and the top carries the
# supply from the M9 bump straps down through M8 and M7 to the tile pins, and
# through M6 and M5 to the strip's rails and the SRAMs' M4 pins.

source [file join [file dirname [info script]] bumps.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap widths, sized by ir.tcl at the floorplan. Worst drop at the tile pins
# (VDD, VSS) for M8 and M9 widths in um: 1.0 and 4 gave 1.19% and 2.47%,
# 2.0 and 4 gave 1.00% and 1.74%, 2.0 and 8 gave 0.82% and 1.34%, 2.0 and 12
# gave 0.75% and 1.11%. M8 is at its widest.
# The deck allows M9 no wider than 2 um (M9.W.5), and run top-6's single 8 um
# straps broke it 28 times. Each rail's share of a bump column is now a group
# of GRID_M9_STRAPS straps of GRID_M9_WIDTH, and all the straps of a column
# stand GRID_M9_GAP apart (M9.S.8 asks 1 um between wide edges), centred on
# the bump, so that its 16 um pad covers the centre line of every strap.
set m8_width $::env(GRID_M8_WIDTH)
set m9_width $::env(GRID_M9_WIDTH)
set m9_straps $::env(GRID_M9_STRAPS)
set m9_gap $::env(GRID_M9_GAP)
set m9_nets [concat [lrepeat $m9_straps VDD] [lrepeat $m9_straps VSS]]
set m9_span [expr {2 * $m9_straps * $m9_width + (2 * $m9_straps - 1) * $m9_gap}]

# Rails and straps over the strip and the tile channels, as in the tile
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513

# M7 over everything, M8 across, M9 under the bump columns
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.2 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width $m8_width -spacing 1.0 -pitch 6.0 -offset 1.0
set first_column [lindex [lsort -real -index 1 [bump_array]] 0 1]
# One stripe set a bump column, VDD's straps then VSS's. The offset counts
# from the die's edge. Run top-7 placed each strap of a group by a stripe of
# its own, and pdngen kept only the first of each rail's group and one more
# of VSS's, so that some bump pads covered no strap of their net's centre line.
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing $m9_gap -pitch $bump_pitch \
  -offset [expr {$first_column - $m9_span / 2 - [[$block getDieArea] xMin] / double($dbu)}] -nets $m9_nets

# Vias. Above M6 the default via arrays break the deck's cut spacing.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Macro grids: the tiles' M6 pins join M7. An SRAM draws its current through
# thin M4 pin stripes, so it gets its own dense M5, M6 and M7 straps.
set sram_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ne "erft_tile"} {
    lappend sram_masters [$master getName]
  }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters] -voltage_domains CORE \
  -halo {2.1 2.1 2.1 2.1}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
# M6 over the SRAMs keeps the core's 2.7 um pitch: at 1.08 um its pairs took
# most of the horizontal tracks that the west pins need to pass the SRAMs.
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.2 -pitch 2.7 -offset 0.5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}

define_pdn_grid -name tile -macro -cells erft_tile -voltage_domains CORE
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch 0.078
