# Pin access of one instance on a routed top, as the detailed router computes
# it at the start of a route: the cells within 3 um of it, then each pin's
# net and its number of preferred access points. Run through the flow's run
# target with the top's settings:
#   PROBE_DB=.../eco/5_route_func.odb PROBE_INST='u_word_prefix.prefix_map\[57\]$_DFF_P_' \
#   $(TOP_ORFS) NUM_CORES=4 run RUN_SCRIPT=...
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
# As the ECO does before it routes (flow/common/eco.tcl)
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
remove_fillers
set inst [$block findInst $::env(PROBE_INST)]
if {$inst eq "NULL"} {
  error "pin_access: no instance $::env(PROBE_INST)"
}
puts "PROBE inst [$inst getName] master [[$inst getMaster] getName] at [$inst getLocation] orient [$inst getOrient]"
set box [$inst getBBox]
set x0 [expr {[$box xMin] - 3000}]
set x1 [expr {[$box xMax] + 3000}]
set y0 [expr {[$box yMin] - 1000}]
set y1 [expr {[$box yMax] + 1000}]
foreach near [$block getInsts] {
  set b [$near getBBox]
  if {[$b xMax] >= $x0 && [$b xMin] <= $x1 && [$b yMax] >= $y0 && [$b yMin] <= $y1} {
    puts "PROBE near [$near getName] [[$near getMaster] getName] [$b xMin] [$b yMin] [$b xMax] [$b yMax] [$near getPlacementStatus]"
  }
}
pin_access -verbose 1
foreach iterm [$inst getITerms] {
  set net [$iterm getNet]
  puts "PROBE pin [[$iterm getMTerm] getName] net [expr {$net eq "NULL" ? "-" : [$net getName]}] access points [llength [$iterm getPrefAccessPoints]]"
}
