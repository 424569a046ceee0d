# Clock arrivals at the clock muxes' inputs and at three registers, in one
# mode, on a finished top (its database and SPEF). Run through the flow's run
# target with the top's settings, for example from a make --eval rule:
#   PROBE_DB=.../eco/6_final.odb PROBE_SPEF=.../eco/6_final.spef \
#   PROBE_SDC=constraints/erft_dfe/shift.sdc  $(TOP_ORFS) run RUN_SCRIPT=...
# Each PROBE line: pin, its net, the latest rising arrival at SS and at FF
# (ps, empty where no clock reaches the pin in that mode).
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
source [file join [file dirname [info script]] .. .. flow common clock_balance.tcl]
sta::worst_slack_cmd max
foreach p {u_axi_clock_mux.mux/A1 u_axi_clock_mux.mux/A2 u_axi_clock_mux.mux/B1 u_axi_clock_mux.mux/B2
           u_axi_clock_mux.mux/Y g_group[0].u_clock_mux.mux/A1 g_group[0].u_clock_mux.mux/A2
           g_group[0].u_clock_mux.mux/B1 g_group[0].u_clock_mux.mux/B2 g_group[0].u_clock_mux.mux/Y
           g_group[1].u_clock_mux.mux/A1 g_group[1].u_clock_mux.mux/B1 g_group[1].u_clock_mux.mux/Y
           g_group[2].u_clock_mux.mux/A1 g_group[2].u_clock_mux.mux/B1 g_group[2].u_clock_mux.mux/Y
           g_group[3].u_clock_mux.mux/A1 g_group[3].u_clock_mux.mux/B1 g_group[3].u_clock_mux.mux/Y
           g_tile[3].u_tile/clk u_adapt.g_total[4].term[30]$_DFF_P_/CLK
           u_axi_regs.aw_address[4]$_DFF_P_/CLK u_tdr.shift_register[0]$_SDFFE_PN0P_/CLK
           u_adapt.h1[0]$_SDFFE_PN0P_/CLK} {
  set pin [get_pins -quiet $p]
  if {$pin eq ""} {
    error "test_clock_arrivals: no pin $p"
  }
  set net [get_nets -quiet -of_objects $pin]
  puts [format "PROBE %s net %s slow %s fast %s" $p [get_full_name $net] \
    [clock_pin_arrival $pin slow] [clock_pin_arrival $pin fast]]
}
