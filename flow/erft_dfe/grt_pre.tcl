# erft_dfe before global routing

# Overflow kept
# The first route stops after its congestion iterations and keeps what
# overflow is left for detailed routing, which has the exact tracks. The
# flow's incremental routes after each repair give no -allow_congestion, so
# they stopped the stage on the same few gcells (GRT-0116: 10 overflow over
# the eye monitor's first SRAM in a trial on run top-9's placement); they
# now keep it too.
rename global_route ::erft_global_route
proc global_route {args} {
  if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
    lappend args -allow_congestion
  }
  uplevel 1 [list ::erft_global_route {*}$args]
}

# M6 over the SRAMs
# The SRAMs block M1 to M4, so M6 is the only horizontal layer across them.
# With the platform's 25% derate the trial above left 7 routes on 6 tracks
# in four gcells over the eye monitor's first SRAM, and the flow's parasitic
# estimate then stopped the stage (EST-0005). M6 and M7 are derated by 10%
# instead; they carried 18% and 0.9% of their tracks in that trial.
set_global_routing_layer_adjustment M6-M7 0.10

# Clock aging
# The stage's repairs read the parked clock branches aged by TOP_CLOCK_AGING
# of their cells' delay (flow/erft_dfe/aging.tcl); flow/erft_dfe/grt_post.tcl
# puts them back before the stage writes its SDC.
source [file join [file dirname [info script]] aging.tcl]
set ::erft_aging_sdc $::env(TOP_SDC_DIR)/func.sdc
set ::erft_aged_cells [erft_age_parked_clock_cells $::erft_aging_sdc $::env(TOP_CLOCK_AGING)]
