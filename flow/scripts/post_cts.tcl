# port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
estimate_parasitics -placement

# scan order by clock leaf and arrival, before the hold repair
if {[info exists ::env(SCAN_REORDER)] && $::env(SCAN_REORDER)} {
  source [file join [file dirname [info script]] scan_reorder.tcl]
  estimate_parasitics -placement
}

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
