# After the clock tree: balance the gated branches, read the port budgets
# against the built tree, then repair

source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]

# Scan chains in runs of one clock leaf, ahead of the hold repair
# SCAN_REORDER_CHAINS names how many chains the block has, on the ports
# scan_in[i] and scan_out[i].
if {[info exists ::env(SCAN_REORDER_CHAINS)]} {
  set scan_in {}
  set scan_out {}
  for {set chain 0} {$chain < $::env(SCAN_REORDER_CHAINS)} {incr chain} {
    lappend scan_in "scan_in\[$chain\]"
    lappend scan_out "scan_out\[$chain\]"
  }
  reorder_scan_chains_by_leaf $scan_in $scan_out
}

# The SDC places the port budgets at the registers' mean clock arrival, which
# is known only once the tree exists, so it is read again here before timing
# repair. SDC_FILE is unset at this stage, so FLOW_SDC_FILE names it.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# Gated branches
balance_clock_branches [clock_gate_branches] slow BUFx2_ASAP7_75t_L 6

# Port budgets again, now that the mean arrival has moved
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# HB delay cells, barred with the other cells under x1, are freed for hold.
# The sample inputs need about 65 ps each at FF, which took 3,400 BUFx2 and
# 6% of the tile's cell area before.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing_helper

set result [catch {detailed_placement} message]
if {$result != 0} {
  error "Detailed placement after the clock tree failed: $message"
}
check_placement -verbose
