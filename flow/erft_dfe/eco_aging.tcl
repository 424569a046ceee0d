# The top's func ECO with its parked clock branches aged
#
# Sourced by flow/common/eco.tcl (ECO_LOAD_TCL) once the routed top, its SDC
# and its extraction are read: the session's repairs, and its choice of a
# further round, then read the parked branches' cells late by TOP_CLOCK_AGING
# of their delay (flow/erft_dfe/aging.tcl). The SDC that the session writes
# has them back at the SDC's own derate.

source [file join [file dirname [info script]] aging.tcl]
set ::erft_aging_sdc $::env(TOP_SDC_DIR)/func.sdc
set ::erft_aged_cells [erft_age_parked_clock_cells $::erft_aging_sdc $::env(TOP_CLOCK_AGING)]

rename write_sdc ::erft_aging_write_sdc
proc write_sdc {args} {
  erft_fresh_parked_clock_cells $::erft_aging_sdc $::erft_aged_cells
  uplevel 1 [list ::erft_aging_write_sdc {*}$args]
}
