# the repair stage on the routed database: hold at FF and setup at SS timed
# on the extracted wires of the detailed route, repaired to the stage's
# margins, the touched nets routed again in detail, and the rows filled.
# It reads the route before fill (5_2_route.odb) and writes the database
# that the final stage reads.
foreach name {REPAIR_INPUT_ODB REPAIR_ODB REPAIR_SLOW_LIBS REPAIR_FAST_LIBS REPAIR_SDC REPAIR_RC_TCL REPAIR_RC_RULES
    REPAIR_DONT_USE REPAIR_SIGNAL_LAYERS REPAIR_CLOCK_LAYERS REPAIR_SETUP_MARGIN REPAIR_HOLD_MARGIN REPAIR_FILL_CELLS
    REPAIR_WORK} {
  if {![info exists ::env($name)]} {
    error "route repair: $name is not set"
  }
}

define_corners ss ff
foreach library $::env(REPAIR_SLOW_LIBS) {
  read_liberty -corner ss $library
}
foreach library $::env(REPAIR_FAST_LIBS) {
  read_liberty -corner ff $library
}
read_db $::env(REPAIR_INPUT_ODB)
set block [ord::get_db_block]
set_dont_use $::env(REPAIR_DONT_USE)

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(REPAIR_SDC)
set_propagated_clock [all_clocks]
source $::env(REPAIR_RC_TCL)
set_routing_layers -signal $::env(REPAIR_SIGNAL_LAYERS) -clock $::env(REPAIR_CLOCK_LAYERS)
define_process_corner -ext_model_index 0 X

proc time_design {label} {
  extract_parasitics -ext_model_file $::env(REPAIR_RC_RULES)
  write_spef $::env(REPAIR_WORK)/$label.spef
  read_spef $::env(REPAIR_WORK)/$label.spef
  puts "$label repair"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  report_checks -path_delay max -corner ss -group_path_count 5 -format end -digits 1
  report_checks -path_delay min -corner ff -group_path_count 5 -format end -digits 1
}

proc net_pins {block} {
  set state [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$inst getMaster] getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

time_design before
set before [net_pins $block]
set cells_before [llength [$block getInsts]]

# the hold repair keeps the setup margin too, since a hold buffer on logic
# that an early and a late register share slows the early one's path
global_route -start_incremental
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN) -setup_margin $::env(REPAIR_SETUP_MARGIN)
repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN)
detailed_placement
check_placement

# every net whose pins, cells or their places changed loses its wires
set after [net_pins $block]
set changed {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend changed $name
  }
}
foreach name $changed {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "route repair: [expr {[llength [$block getInsts]] - $cells_before}] cells added, [llength $changed] nets changed"

if {[llength $changed]} {
  detailed_route -output_drc $::env(REPAIR_WORK)/route_drc.rpt -droute_end_iter 64 -verbose 1
  set violations [regexp -all -line {^violation type} [read [open $::env(REPAIR_WORK)/route_drc.rpt]]]
  if {$violations} {
    error "route repair: detailed route left $violations violations, see $::env(REPAIR_WORK)/route_drc.rpt"
  }
}
set open {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open [$net getName]
  }
}
if {[llength $open]} {
  error "route repair: [llength $open] nets without wires: [lrange $open 0 9]"
}

filler_placement $::env(REPAIR_FILL_CELLS)
check_placement
global_connect
time_design after
write_db $::env(REPAIR_ODB)
