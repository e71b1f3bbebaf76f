set start_time [clock milliseconds]

proc report_time {step} {
  puts [format "eco route time: %s at %.1f s" $step [expr {([clock milliseconds] - $::start_time) / 1000.0}]]
}

foreach lef $::env(ROUTE_LEFS) {
  read_lef $lef
}
read_def $::env(ROUTE_INPUT_DEF)
set block [ord::get_db_block]
set work $::env(ROUTE_WORK)
report_time "read"

proc terminal_count {net} {
  return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

# a net's shapes, from its wire and its special wires: {layer LAYER X1 Y1 X2
# Y2} or {via VIA X Y}, patches included
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
proc via_origin {via box} {
  set extent [$via getBBox]
  return [list [expr {[$box xMin] - [$extent xMin]}] [expr {[$box yMin] - [$extent yMin]}]]
}

proc net_shapes {net} {
  set shapes {}
  if {[$net getWire] ne "NULL"} {
    $::iterator begin [$net getWire]
    while {[$::iterator next $::shape]} {
      set box [$::shape getBox]
      if {[$::shape isVia]} {
        set via [$::shape getTechVia]
        if {$via eq "NULL"} {
          set via [$::shape getVia]
        }
        lappend shapes [list via $via {*}[via_origin $via $box]]
      } else {
        lappend shapes [list layer [$::shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend shapes [list via $via {*}[via_origin $via $box]]
      } else {
        lappend shapes [list layer [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# changed nets lose their old wires
set changed {}
set removed 0
set stream [open $::env(ROUTE_NETS)]
foreach name [split [read $stream] "\n"] {
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    incr removed
    continue
  }
  if {[$net isSpecial]} {
    error "eco route: $name is a special net"
  }
  dict set changed $name $net
}
close $stream
foreach net [dict values $changed] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Every other net becomes special, its wire copied shape by shape into a
# special wire, because the router moves the regular wires of any net to
# make way, fixed ones and dont_touch nets included.
#
# The router spaces new wires from special wires by the LEF's rule alone.
# To keep the clock's non-default spacing, the clock nets that carry the
# rule stay regular nets with their routed wires, which the router keeps
# the rule against and, being routed already, leaves in place. It still
# exempts their pieces at pins and on the wide trunk rule as tapers, so the
# pair count below remains the check.
set clock_spacing [expr {[info exists ::env(ROUTE_CLOCK_SPACING)] && $::env(ROUTE_CLOCK_SPACING)}]
set held 0
set held_shapes 0
set held_clocks 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[terminal_count $net] > 1} {
      error "eco route: [$net getName] has no wire and is not in the list of changed nets"
    }
    $net setSpecial
    continue
  }
  if {$clock_spacing && [$net getNonDefaultRule] ne "NULL"} {
    set held_before([$net getName]) [lsort [net_shapes $net]]
    incr held_clocks
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach item [net_shapes $net] {
    if {[lindex $item 0] eq "via"} {
      lassign $item kind via x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      lassign $item kind layer x1 y1 x2 y2
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
    }
    incr held_shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  set held_before([$net getName]) [lsort [net_shapes $net]]
  incr held
}
set instances [llength [$block getInsts]]
puts "eco route: [dict size $changed] changed nets, $removed listed nets not in the edited layout,\
  $held held nets, $held_shapes held shapes"
if {$clock_spacing} {
  puts "eco route: $held_clocks clock nets held as routed wires with their non-default rule"
}
report_time "held nets"

# global route as in the flow's route stage
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(ROUTE_SIGNAL_LAYERS) $::env(ROUTE_LAYER_ADJUSTMENT)
pin_access
global_route -congestion_report_file $work/congestion.rpt -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
set unguided {}
foreach net [dict values $changed] {
  if {[terminal_count $net] > 1 && [llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  error "eco route: global route left nets without guides: $unguided"
}
report_time "global route"

# The kit has no diode cell, and a metal-only change adds no cells, so
# antennas are repaired with metal jumpers alone.
repair_antennas -jumper_only

# detailed route
lassign [split $::env(ROUTE_SIGNAL_LAYERS) -] bottom_layer top_layer
set drc_report $work/route_drc.rpt
detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1 \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
set stream [open $drc_report]
set violations [regexp -all -line {^violation type} [read $stream]]
close $stream
puts "eco route: $violations router violations"
report_time "detailed route"

set antennas [check_antennas -report_file $work/antennas.rpt]
puts "eco route: $antennas antenna violations"

# held wires, cells and the changed nets' wires after the route
set moved {}
foreach name [array names held_before] {
  if {[lsort [net_shapes [$block findNet $name]]] ne $held_before($name)} {
    lappend moved $name
  }
}
set open {}
foreach net [dict values $changed] {
  if {[terminal_count $net] > 1 && [$net getWire] eq "NULL"} {
    lappend open [$net getName]
  }
}
set added_cells [expr {[llength [$block getInsts]] - $instances}]
puts "eco route: [llength $moved] held nets changed, [llength $open] changed nets without wire, $added_cells cells added"
report_time "checks"

# The router keeps new wires at the LEF's spacing from held wires, so the
# non-default spacing of held clock wires is measured here.
proc metal_boxes {net} {
  set boxes {}
  foreach item [net_shapes $net] {
    if {[lindex $item 0] eq "layer"} {
      lappend boxes [lrange $item 1 end]
      continue
    }
    lassign $item kind via x y
    foreach box [$via getBoxes] {
      if {[[$box getTechLayer] getType] eq "ROUTING"} {
        lappend boxes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
  }
  return $boxes
}

set grid_step 2000
foreach net [dict values $changed] {
  foreach box [metal_boxes $net] {
    lassign $box layer x1 y1 x2 y2
    for {set i [expr {$x1 / $grid_step}]} {$i <= $x2 / $grid_step} {incr i} {
      for {set j [expr {$y1 / $grid_step}]} {$j <= $y2 / $grid_step} {incr j} {
        lappend new_boxes($layer,$i,$j) [list {*}$box [$net getName]]
      }
    }
  }
}
set close_pairs 0
set pair_report [open $work/clock_pairs.rpt w]
puts $pair_report "clock net\tnew net\tlayer\tdistance\tspacing\tx\ty"
foreach name [array names held_before] {
  set rule [[$block findNet $name] getNonDefaultRule]
  if {$rule eq "NULL"} {
    continue
  }
  foreach held_box [metal_boxes [$block findNet $name]] {
    lassign $held_box layer x1 y1 x2 y2
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL" || [$layer_rule getSpacing] == 0} {
      continue
    }
    set spacing [$layer_rule getSpacing]
    set nearby {}
    for {set i [expr {($x1 - $spacing) / $grid_step}]} {$i <= ($x2 + $spacing) / $grid_step} {incr i} {
      for {set j [expr {($y1 - $spacing) / $grid_step}]} {$j <= ($y2 + $spacing) / $grid_step} {incr j} {
        if {[info exists new_boxes($layer,$i,$j)]} {
          lappend nearby {*}$new_boxes($layer,$i,$j)
        }
      }
    }
    foreach new_box [lsort -unique $nearby] {
      lassign $new_box new_layer u1 v1 u2 v2 new_net
      set dx [expr {max(0, $u1 - $x2, $x1 - $u2)}]
      set dy [expr {max(0, $v1 - $y2, $y1 - $v2)}]
      if {$dx * $dx + $dy * $dy < $spacing * $spacing} {
        incr close_pairs
        puts $pair_report [format "%s\t%s\t%s\t%.1f\t%d\t%.3f\t%.3f" $name $new_net [$layer getName] \
          [expr {sqrt($dx * $dx + $dy * $dy)}] $spacing \
          [expr {($u1 + $u2) / 2.0 / [$block getDefUnits]}] [expr {($v1 + $v2) / 2.0 / [$block getDefUnits]}]]
      }
    }
  }
}
close $pair_report
puts "eco route: $close_pairs pairs of new and clock shapes closer than the clock's non-default spacing"
report_time "clock spacing"

if {$violations || $antennas || [llength $moved] || [llength $open] || $added_cells || ($clock_spacing && $close_pairs)} {
  write_def $work/failed.def
  error "eco route: failed, held nets changed: [lrange $moved 0 9], nets without wire: [lrange $open 0 9],\
    pairs closer than the clock's spacing: $close_pairs"
}
write_def $::env(ROUTE_DEF)
puts "eco route: done"
