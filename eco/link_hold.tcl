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
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(ECO_RC_TCL)
set_routing_layers -signal $::env(ECO_SIGNAL_LAYERS) -clock $::env(ECO_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ECO_SIGNAL_LAYERS) $::env(ECO_LAYER_ADJUSTMENT)
define_process_corner -ext_model_index 0 X

proc time_routed {} {
  extract_parasitics -ext_model_file $::env(ECO_RC_RULES)
  write_spef $::env(ECO_WORK)/link_hold.spef
  read_spef $::env(ECO_WORK)/link_hold.spef
}

# the chain links that the new flip-flops start or end
proc new_links {block edits} {
  set links {}
  set handle [open $edits]
  while {[gets $handle line] >= 0} {
    set fields [split $line "\t"]
    if {[lindex $fields 0] ne "register"} {
      continue
    }
    set flop [$block findInst [lindex $fields 1]]
    lappend links "[$flop getName]/SI"
    foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend links "[[$iterm getInst] getName]/SI"
      }
    }
  }
  close $handle
  return $links
}

proc report_links {links label} {
  set worst ""
  foreach name $links {
    set slack [get_property [get_pins $name] slack_min]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $name]
    }
  }
  puts "$label: worst hold on the [llength $links] new links [format %.1f [lindex $worst 0]] ps at [lindex $worst 1]"
}

# routed wires are extracted and timed; hold after the route can fall short of
# what the repair saw on guides, most of all on links between new flip-flops
# on different leaves, and a delay buffer ahead of the scan input mends it
time_routed
set links [new_links $block $::env(ECO_EDITS)]
report_links $links "before"
report_worst_slack -min -digits 1

set start_cells [read_start_cells $::env(ECO_START_DUMP)]
set before [net_pins $block]
global_route -start_incremental
set padded {}
foreach name $links {
  set pin [get_pins $name]
  if {[get_property $pin slack_min] < $::env(ECO_LINK_HOLD_MARGIN)} {
    insert_buffer -buffer_cell $::env(ECO_LINK_DELAY_CELL) -load_pins [list $pin] \
      -buffer_name eco_link_delay -net_name eco_link_delay
    lappend padded $name
  }
}
set locked [lock_start_cells $block $start_cells]
detailed_placement
release_start_cells $locked
check_placement

set changed [changed_nets $before [net_pins $block]]
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "link hold: [llength $padded] links padded, [llength $changed] nets changed: $padded"
detailed_route -output_drc $::env(ECO_DRC_REPORT) -droute_end_iter 64 -verbose 1
set violations [regexp -all -line {^violation type} [read [open $::env(ECO_DRC_REPORT)]]]
if {$violations} {
  error "detailed route left $violations violations, see $::env(ECO_DRC_REPORT)"
}

time_routed
report_links $links "after"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
write_db $::env(ECO_ODB)
