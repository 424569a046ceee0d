# Test-mode clock of the AXI registers on the routed top
#
# In shift and capture, test_clk[0] reaches the AXI registers through
# u_axi_clock_mux and group 0's registers through g_group[0].u_clock_mux,
# both from one net (clock_port_test_clk0_5_net, the muxes' A1 pins). The
# trees behind the two muxes are balanced in func, where axi_clk reaches its
# mux later than core_clk reaches group 0's: on run top-18's final top 210.8
# against 128.5 ps at the muxes' B1 pins at SS (scripts/probes/
# test_clock_arrivals.tcl with the func constraints). So the AXI tree carries
# about 82 ps less delay behind its mux, and in the test modes, where both
# muxes take test_clk[0] at the same time, the AXI registers take the clock
# ahead of group 0's and the TDR's: u_axi_regs.aw_address[4] at 751.7 ps
# against 876.0 ps at u_adapt.h1[0] and 888.3 ps at the TDR's shift
# register at SS (latest arrivals, shift constraints). Sign-off's shift and
# capture hold misses of that top start there: -80.0 ps at SS into
# u_tdr.shift_register[0] SI, and -36.2 ps at FF into
# u_adapt.step_h_core[0].
#
# Cells ahead of the AXI mux's A1 pin delay the AXI tree in the test modes
# only; func takes axi_clk on B1. On run top-18's final top with BUFx2 cells
# put in there one by one, at the mux and with no wire between them
# (scripts/probes/test_clock_whatif.tcl, the kit's Liberty files), the worst
# hold in shift and in capture went:
#
#   cells   0      1      2      3      4      5      6      7
#   SS    -80.0  -64.1  -48.0  -31.9  -30.7  -30.7  -30.7  -30.7
#   FF    -36.2  -27.1  -18.1   -9.0   -0.0   +9.0  +11.2   +5.6
#
# From four cells on, the worst at SS is the TDR's done synchronizer
# (u_mbist.state[3] into u_tdr.u_done_sync.stages[0] D, -30.7 ps), which
# takes its data from group 0's tree, not from the AXI registers; from seven
# on, the FF figure falls again, now at a scan link into the AXI registers
# (u_axi_regs.request_data[24] SI, +5.6 ps), which the early clock had
# helped. The synchronizer's first stage
# gets delay cells of its own ahead of its D pin: with six cells at A1 and
# two BUFx2 there, both modes read +13.5 ps at SS and +11.2 ps at FF. In
# func that input is a crossing from core_clk into test_clk[0], which the
# func constraints do not time as a path; func and mbist read the same
# before and after.
#
# Registers behind a clock gate are left out of those figures: the kit's ICG
# view passes no clock where SE is held at 1. Read as sign-off reads the
# gates (flow/common/icg_libs.sh), the same cells leave -8.6 ps at SS and
# -7.6 ps (shift) and -35.4 ps (capture) at FF on gated registers, which
# this script does not address (runs/top-route.rst, "Causes of the
# test-mode hold misses, read on run top-18").

# The timer's pin for a database instance's pin
proc erft_test_clock_pin {inst_name pin} {
  set found [get_pins -quiet "$inst_name/$pin"]
  if {[llength $found] != 1} {
    error "Test clock: the timer has no pin $inst_name/$pin"
  }
  return $found
}

# count cells of master cell ahead of one input pin, placed at the pin's
# instance and chained so that the last one drives the pin. kind is the new
# nets' signal type. The pin's old net loses its wire, so that the ECO's
# route joins it to the first cell.
proc erft_test_clock_chain {inst_name pin count cell kind prefix} {
  set block [ord::get_db_block]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\[ \\\[ \] \\\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "Test clock: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  set old_net [$iterm getNet]
  if {$old_net eq "NULL"} {
    error "Test clock: $inst_name/$pin is not connected"
  }
  set location [$inst getLocation]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {double([lindex $location 0]) / $dbu}]
  set y [expr {double([lindex $location 1]) / $dbu}]
  set sta_pin [erft_test_clock_pin [string map {\\ {}} [$inst getName]] $pin]
  for {set k 1} {$k <= $count} {incr k} {
    insert_buffer -buffer_cell $cell -load_pins $sta_pin -location [list $x $y] \
      -buffer_name ${prefix}_$k -net_name ${prefix}_net_$k
    set net [$iterm getNet]
    $net setSigType $kind
  }
  if {$count > 0} {
    set wire [$old_net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "Test clock: $count $cell ahead of $inst_name/$pin"
}

# The AXI tree's delay in the test modes, and the done synchronizer's
proc erft_test_clock_delay {clock_cells sync_cells} {
  erft_test_clock_chain u_axi_clock_mux.mux A1 $clock_cells BUFx2_ASAP7_75t_L CLOCK test_clock_axi
  erft_test_clock_chain {u_tdr.u_done_sync.stages[0]$_DFF_PN0_} D $sync_cells BUFx2_ASAP7_75t_R SIGNAL \
    test_clock_done_sync
}
