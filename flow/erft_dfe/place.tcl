# erft_dfe after global placement: the top's scan chains, then the flow checks

source [file join [file dirname [info script]] .. common scan_stitch.tcl]

# The top's own chains take scan ports 0 to 9. The tiles' chains pass
# straight through the higher ports to their pins.
set scan_in {}
set scan_out {}
for {set chain 0} {$chain < 10} {incr chain} {
  lappend scan_in "scan_in\[$chain\]"
  lappend scan_out "scan_out\[$chain\]"
}
puts "Stitched [stitch_scan_chains $scan_in $scan_out west] scan flops."

# Spare cells: 8 x 2 clusters over the strip above the tiles, the flops on
# the top's own core clock, which group 0's mux drives
source [file join [file dirname [info script]] .. common spares.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mux [$block findInst {g_group\[0\].u_clock_mux.mux}]
if {$mux eq "NULL"} {
  utl::error FLW 954 "No clock mux for group 0."
}
set spare_clock ""
foreach iterm [$mux getITerms] {
  if {[$iterm isOutputSignal]} {
    set spare_clock [[$iterm getNet] getName]
  }
}
set strip_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "erft_tile"} {
    set strip_bottom [expr {max($strip_bottom, [[$inst getBBox] yMax])}]
  }
}
set core [$block getCoreArea]
place_spare_cells 8 2 $spare_clock [list [expr {[$core xMin] / double($dbu)}] \
  [expr {$strip_bottom / double($dbu) + $::env(SRAM_HALO) + 1}] [expr {[$core xMax] / double($dbu)}] \
  [expr {[$core yMax] / double($dbu)}]]

source [file join [file dirname [info script]] .. common check_flow.tcl]
