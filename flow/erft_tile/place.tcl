# erft_tile after global placement: scan chains, then the flow checks

source [file join [file dirname [info script]] .. common scan_stitch.tcl]

set scan_in {}
set scan_out {}
for {set chain 0} {$chain < 10} {incr chain} {
  lappend scan_in "scan_in\[$chain\]"
  lappend scan_out "scan_out\[$chain\]"
}
puts "Stitched [stitch_scan_chains $scan_in $scan_out] scan flops."

# Spare cells: 3 x 4 clusters over the tile, the flops on the tile's clock
source [file join [file dirname [info script]] .. common spares.tcl]
place_spare_cells 3 4 clk

source [file join [file dirname [info script]] .. common check_flow.tcl]
