# Liberty timing model of one level at one corner (HANDOFF_CORNER)

# Only this corner's libraries are read. With several corners loaded, the
# fast model got the slow corner's clock-to-output, which hides hold misses
# at the next level up.
set corner $::env(HANDOFF_CORNER)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
set design $::env(HANDOFF_DESIGN)
set platform $::env(PLATFORM_DIR)

# Libraries
source $platform/liberty_suppressions.tcl
foreach vt {L R SL} {
  foreach group {AO_*_211120 INVBUF_*_220122 OA_*_211120 SIMPLE_*_211120 SEQ_*_220123} {
    set pattern [string map [list * "${vt}VT_${kit_corner}_nldm"] $group]
    foreach file [glob $platform/lib/NLDM/asap7sc7p5t_$pattern.lib*] {
      read_liberty $file
    }
  }
}
foreach file $::env(HANDOFF_MACRO_LIBS) {
  read_liberty $file
}

# Routed layout, extracted parasitics, propagated clocks
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

# No input may keep a driving cell
# The model would carry the driver's delay in its arcs, and on a clock port
# in every arc. write_sdc shows what the session applies, including what a
# sourced file set.
set applied $::env(HANDOFF_WORK)/${design}_${corner}_applied.sdc
write_sdc -no_timestamp $applied
set stream [open $applied]
set text [read $stream]
close $stream
if {[regexp -line {^set_driving_cell.*$} $text line]} {
  utl::error FLW 60 "The model's constraints still set a driving cell: $line"
}

# Timing model
# write_timing_model adds any source latency into the arcs, so none is set.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(HANDOFF_OUT)
