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

extract_parasitics -ext_model_file $::env(VIEW_RC_RULES)
write_spef $out/osnr_monitor_$corner.spef
read_spef $out/osnr_monitor_$corner.spef
# the models carry nominal delays, since the chip applies its own derates to
# every instance it times
unset_timing_derate
write_timing_model -library_name osnr_monitor_$corner $out/osnr_monitor_$corner.lib
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

if {$corner eq "SS"} {
  # two abstracts, joined into the hand-off LEF by abstract_obs.py: one with
  # every used layer blocked, one with the block's own shapes for M7
  file mkdir $out/abstract
  write_abstract_lef -bloat_occupied_layers $out/abstract/blanket.lef
  write_abstract_lef $out/abstract/detail.lef
  # taps, fill and decap carry no logic
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/osnr_monitor.v
}
