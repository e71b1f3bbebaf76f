# hand-off views of one corner; a session of its own for each, so that no
# corner's delays leak into another's model
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)

foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_ODB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# the model's arcs start at the pins, so the ports' driving cells are dropped
# to keep their delay out of every arc
set_input_transition 0 [all_inputs]

extract_parasitics -ext_model_file $::env(VIEW_RC_RULES)
write_spef $out/osnr_monitor_$corner.spef
read_spef $out/osnr_monitor_$corner.spef
write_timing_model -library_name osnr_monitor_$corner $out/osnr_monitor_$corner.lib
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/osnr_monitor.lef
  write_verilog $out/osnr_monitor.v
  write_sdc $out/osnr_monitor.sdc
}
