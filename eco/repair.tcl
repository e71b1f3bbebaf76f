source [file join [file dirname [info script]] start_cells.tcl]

define_corners ss ff
foreach library $::env(ECO_SLOW_LIBS) {
  read_liberty -corner ss $library
}
foreach library $::env(ECO_FAST_LIBS) {
  read_liberty -corner ff $library
}
read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]
set_dont_use $::env(ECO_DONT_USE)

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(ECO_RC_TCL)
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ECO_SIGNAL_LAYERS) $::env(ECO_LAYER_ADJUSTMENT)
define_process_corner -ext_model_index 0 X

# guides price every net, then the extracted wires replace them where wires
# are left. Until detailed routing the new cells' pins touch some old wires,
# and the extraction is told to accept that.
proc time_design {block} {
  estimate_parasitics -global_routing
  extract_parasitics {*}$::env(ECO_EXTRACT_OPTIONS) -ext_model_file $::env(ECO_RC_RULES)
  write_spef $::env(ECO_WORK)/repair_all.spef
  set dropped [drop_unrouted $::env(ECO_WORK)/repair_all.spef $::env(ECO_WORK)/repair_routed.spef]
  read_spef $::env(ECO_WORK)/repair_routed.spef
  puts "timing: $dropped nets on guides, the rest extracted"
}

proc report_slack {label} {
  puts "$label"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_checks -path_delay min -corner ff -group_path_count 5 -format end -digits 1
  report_checks -path_delay max -corner ss -group_path_count 5 -format end -digits 1
}

time_design $block
report_slack "before repair"

set start_cells [read_start_cells $::env(ECO_START_DUMP)]
set before [net_pins $block]

# start cells keep their size and place; only new cells change and buffers come in
set locked [lock_start_cells $block $start_cells]
foreach inst $locked {
  $inst setDoNotTouch 1
}
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) {*}$::env(ECO_HOLD_OPTIONS)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) {*}$::env(ECO_SETUP_OPTIONS)
detailed_placement
foreach inst $locked {
  $inst setDoNotTouch 0
}
release_start_cells $locked

set changed [changed_nets $before [net_pins $block]]
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "repair: [llength $changed] nets changed"

time_design $block
report_slack "after repair"
write_db $::env(ECO_ODB)
