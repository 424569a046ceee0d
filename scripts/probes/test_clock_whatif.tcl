# Worst setup and hold at SS and FF in one mode on a finished top (its
# database and SPEF), as the test-mode clock delay cells of
# flow/erft_dfe/test_clock.tcl go in one by one, in the timer only: the new cells stand at
# their pins' instances and their nets have no parasitics. Run through the
# flow's run target with the top's settings:
#   PROBE_DB=.../eco/6_final.odb PROBE_SPEF=.../eco/6_final.spef \
#   PROBE_SDC=constraints/erft_dfe/shift.sdc PROBE_CLOCK_CELLS=6 PROBE_SYNC_CELLS=2 \
#   $(TOP_ORFS) NUM_CORES=1 run RUN_SCRIPT=...
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
# With PROBE_ICG_DIR set, the clock gates' CLK to GCLK arcs lose their
# condition, as in sign-off's reading (flow/common/icg_libs.sh)
if {[info exists ::env(PROBE_ICG_DIR)]} {
  set icg_script [file join [file dirname [info script]] .. .. flow common icg_libs.sh]
  foreach key {SLOW_LIB_FILES FAST_LIB_FILES} {
    set ::env($key) [split [string trim [exec $icg_script $::env(PROBE_ICG_DIR) {*}$::env($key)]] "\n"]
  }
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PROBE_DB)
set ::clock_tree_built 1
read_sdc $::env(PROBE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner [sta::scenes] {
  read_spef -corner $corner $::env(PROBE_SPEF)
}
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] .. .. flow erft_dfe test_clock.tcl]
proc worst {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "PROBE %s %s: setup %.1f ps, hold %.1f ps" $label $corner \
      [expr {1e12 * [sta::worst_slack_scene $scene max]}] [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  }
}
worst "0 cells"
# One cell at a time ahead of the AXI mux's test input, then the
# synchronizer's cells
for {set k 1} {$k <= $::env(PROBE_CLOCK_CELLS)} {incr k} {
  erft_test_clock_chain u_axi_clock_mux.mux A1 1 BUFx2_ASAP7_75t_L CLOCK test_clock_axi_$k
  worst "$k cells"
}
erft_test_clock_chain {u_tdr.u_done_sync.stages[0]$_DFF_PN0_} D $::env(PROBE_SYNC_CELLS) BUFx2_ASAP7_75t_R \
  SIGNAL test_clock_done_sync
worst "$::env(PROBE_CLOCK_CELLS) cells and $::env(PROBE_SYNC_CELLS) at the synchronizer"
report_checks -path_delay min -corner slow -group_path_count 2 -format end
report_checks -path_delay min -corner fast -group_path_count 2 -format end
