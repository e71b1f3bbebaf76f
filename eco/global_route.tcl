read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ECO_SIGNAL_LAYERS) $::env(ECO_LAYER_ADJUSTMENT)

# the wires of every net whose pins changed or moved go, and those nets get
# new guides; the others keep their wires and guides
set names [split [string trim [read [open $::env(ECO_TOUCHED_NETS)]]] "\n"]
global_route -start_incremental
set destroyed 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
global_route -end_incremental

# every touched net must have guides now
set unrouted {}
foreach name $names {
  set net [$block findNet $name]
  if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "global route left [llength $unrouted] touched nets without guides: [lrange $unrouted 0 9]"
}
puts "global route: [llength $names] touched nets, $destroyed of them had wires"
write_db $::env(ECO_ODB)
