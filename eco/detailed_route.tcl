define_corners ss ff
foreach library $::env(ECO_SLOW_LIBS) {
  read_liberty -corner ss $library
}
foreach library $::env(ECO_FAST_LIBS) {
  read_liberty -corner ff $library
}
read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(ECO_RC_TCL)
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)

# nets with a wire keep it unless they must make way
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "detailed route: $unrouted nets without wires"
detailed_route -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 64 -verbose 1
set violations [regexp -all -line {^violation type} [read [open $::env(ECO_DRC_REPORT)]]]
if {$violations} {
  error "detailed route left $violations violations, see $::env(ECO_DRC_REPORT)"
}

set open {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open [$net getName]
  }
}
if {[llength $open]} {
  error "detailed route left [llength $open] nets without wires: [lrange $open 0 9]"
}
write_db $::env(ECO_ODB)
