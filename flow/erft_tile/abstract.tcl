# erft_tile abstract for the top: the LEF, and the timing model of one
# corner (ABSTRACT_CORNER), in a session of its own

# With several corners loaded, every model would get the slow corner's
# clock-to-output, which hides hold at the top.
set root [file normalize [file join [file dirname [info script]] .. ..]]
set corner $::env(ABSTRACT_CORNER)
set libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
source $::env(PLATFORM_TCL)
foreach file $::env($libraries) {
  read_liberty $file
}
# From the final layout with its extracted parasitics and propagated
# clocks, or from placement with ideal clocks
set stage $::env(ABSTRACT_FROM)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage eq "6_final"} {
  set ::clock_tree_built 1
  read_spef $::env(RESULTS_DIR)/6_final.spef
}
read_sdc $root/constraints/erft_tile/abstract.sdc
if {$stage eq "6_final"} {
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# Timing model
# write_timing_model adds any source latency into the model, so none is set.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name erft_tile_$corner -cell_name erft_tile \
  $::env(ABSTRACT_DIR)/erft_tile_$corner.lib

# Mean clock arrival at the registers, for the top's clock tree
set latency [open $::env(ABSTRACT_DIR)/erft_tile_$corner.latency w]
puts $latency [mean_clock_arrival core_clk]
close $latency

# LEF, once
# write_abstract_lef covers each occupied layer with the bounding box of the
# tile's shapes, which the routes to the end pins widen: run tile-11's final
# layout gave 1.045 to 75.889 um, its placement 1.056 to 75.864 um. The top
# reads the placement abstract's LEF (flow/top.mk), so both abstracts cover
# every layer with one box that is fixed at placement: the core and the pins,
# 0.1 um wider on the west and east, over the die's height. The box written
# by the tool must lie inside it.
proc cover_box {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set x0 [$core xMin]
  set x1 [$core xMax]
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x0 [expr {min($x0, [$box xMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
      }
    }
  }
  set margin [expr {round(0.1 * $dbu)}]
  return [list [expr {max([$die xMin], $x0 - $margin) / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {min([$die xMax], $x1 + $margin) / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
}
proc lef_number {value} {
  set text [format %.3f $value]
  set text [string trimright [string trimright $text 0] .]
  return [expr {$text eq "" || $text eq "-" ? "0" : $text}]
}
if {$corner eq "slow"} {
  set lef $::env(ABSTRACT_DIR)/erft_tile.lef
  write_abstract_lef -bloat_occupied_layers $lef.tool
  lassign [cover_box] bx0 by0 bx1 by1
  set cover "RECT  [lef_number $bx0] [lef_number $by0] [lef_number $bx1] [lef_number $by1] ;"
  set in [open $lef.tool]
  set out [open $lef w]
  set obs 0
  set replaced 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set obs 1
    } elseif {$obs && [regexp {^\s*END\s*$} $line]} {
      set obs 0
    } elseif {$obs && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      if {$x0 < $bx0 - 1e-6 || $y0 < $by0 - 1e-6 || $x1 > $bx1 + 1e-6 || $y1 > $by1 + 1e-6} {
        error "Abstract: the tile's shapes ($x0 $y0 $x1 $y1) reach outside the cover box ($bx0 $by0 $bx1 $by1)"
      }
      set line "$indent$cover"
      incr replaced
    }
    puts $out $line
  }
  close $in
  close $out
  file delete $lef.tool
  if {$replaced == 0} {
    error "Abstract: no obstruction in the LEF that write_abstract_lef wrote"
  }
  puts "Abstract: $replaced obstructions written as $cover"
}
