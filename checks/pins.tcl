source [file join [file dirname [info script]] common.tcl]

set block [read_layout [need_env CHECK_DEF]]
set die [$block getDieArea]
set west_edge [$die xMin]
set east_edge [$die xMax]

# the one pin shape of a port, or {} where it has none or several
proc pin_shape {bterm} {
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    return {}
  }
  set shapes [[lindex $bpins 0] getBoxes]
  if {[llength $shapes] != 1} {
    return {}
  }
  set shape [lindex $shapes 0]
  return [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

# packet pin pairs
set names {}
foreach bterm [$block getBTerms] {
  if {[string match cfg_in_* [$bterm getName]] || [string match cfg_out_* [$bterm getName]]} {
    lappend names [$bterm getName]
  }
}
set names [lsort -dictionary $names]

set pairs 0
set mismatches 0
set edge_pins {}
puts [format "  %-18s %9s %5s %7s   %-19s %9s %5s %7s" west "offset um" layer "width" east "offset um" layer "width"]
foreach west_name $names {
  if {![string match cfg_in_* $west_name]} {
    continue
  }
  incr pairs
  set east_name [string map {cfg_in_ cfg_out_} $west_name]
  set east_bterm [$block findBTerm $east_name]
  set west [pin_shape [$block findBTerm $west_name]]
  set east [expr {$east_bterm eq "NULL" ? {} : [pin_shape $east_bterm]}]
  if {$west eq {} || $east eq {}} {
    incr mismatches
    puts "  $west_name / $east_name: missing or not one shape  MISMATCH"
    continue
  }
  lassign $west west_layer west_x0 west_y0 west_x1 west_y1
  lassign $east east_layer east_x0 east_y0 east_x1 east_y1
  lappend edge_pins [list west $west_name {*}$west] [list east $east_name {*}$east]

  # neighbours meet on the shared edge: same layer, same extent along it
  set faults {}
  if {$west_x0 != $west_edge} {
    lappend faults "$west_name off the west edge"
  }
  if {$east_x1 != $east_edge} {
    lappend faults "$east_name off the east edge"
  }
  if {$west_layer ne $east_layer} {
    lappend faults "layers differ"
  }
  if {$west_y0 != $east_y0 || $west_y1 != $east_y1} {
    lappend faults "extents differ"
  }
  if {[llength $faults] > 0} {
    incr mismatches
  }
  puts [format "  %-18s %9.3f %5s %7.3f   %-19s %9.3f %5s %7.3f  %s" \
    $west_name [um [expr {($west_y0 + $west_y1) / 2.0 - [$die yMin]}]] $west_layer [um [expr {$west_y1 - $west_y0}]] \
    $east_name [um [expr {($east_y0 + $east_y1) / 2.0 - [$die yMin]}]] $east_layer [um [expr {$east_y1 - $east_y0}]] \
    [expr {[llength $faults] ? "MISMATCH ([join $faults {, }])" : ""}]]
}
foreach east_name $names {
  if {[string match cfg_out_* $east_name] && [$block findBTerm [string map {cfg_out_ cfg_in_} $east_name]] eq "NULL"} {
    incr mismatches
    puts "  $east_name has no west partner  MISMATCH"
  }
}

check "packet pin pairs" [expr {$pairs == 35 && $mismatches == 0}] \
  "$mismatches of $pairs cfg_in/cfg_out pairs differ in edge, layer or extent (35 pairs expected)"

# edge clearance: within half a layer's minimum spacing of the west or east
# edge there may be only the packet pins, and wire of their own net inside them
set tech [[ord::get_db] getTech]
set bands {}
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT} && [$layer getSpacing] > 0} {
    dict set bands [$layer getName] [expr {[$layer getSpacing] / 2.0}]
  }
}

proc edge_of {layer x0 x1} {
  global bands west_edge east_edge
  if {![dict exists $bands $layer]} {
    return {}
  }
  set band [dict get $bands $layer]
  if {$x0 < $west_edge + $band} {
    return west
  }
  if {$x1 > $east_edge - $band} {
    return east
  }
  return {}
}

# a shape in a band passes only where a packet pin of its own net on its layer covers it there
proc inside_pin {net_name layer edge y0 y1} {
  global edge_pins
  foreach pin $edge_pins {
    lassign $pin pin_edge pin_name pin_layer pin_x0 pin_y0 pin_x1 pin_y1
    if {$pin_edge eq $edge && $pin_name eq $net_name && $pin_layer eq $layer && $y0 >= $pin_y0 && $y1 <= $pin_y1} {
      return 1
    }
  }
  return 0
}

set intruders {}
proc note_shape {kind owner layer x0 y0 x1 y1} {
  global intruders
  set edge [edge_of $layer $x0 $x1]
  if {$edge eq ""} {
    return
  }
  if {$kind eq "wire" && [inside_pin $owner $layer $edge $y0 $y1]} {
    return
  }
  lappend intruders [format "%s %s %s of %s at x %.3f to %.3f, y %.3f to %.3f" \
    $edge $layer $kind $owner [um $x0] [um $x1] [um $y0] [um $y1]]
}

# pins other than the packet pairs
set other_pins 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[string match cfg_in_* $name] || [string match cfg_out_* $name]} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      incr other_pins
      note_shape pin $name [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
    }
  }
}

# supply straps and their vias
proc via_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $boxes
}

set supply_boxes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr supply_boxes
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set center [$box getViaXY]
        set shapes [via_boxes $via [lindex $center 0] [lindex $center 1]]
      } else {
        set shapes [list [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
      foreach shape $shapes {
        note_shape strap [$net getName] {*}$shape
      }
    }
  }
}

# signal wires and their vias
set wire_shapes 0
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      incr wire_shapes
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [[$shape getVia] getBlockVia]
        }
        set center [$shape getViaXY]
        set shapes [via_boxes $via [lindex $center 0] [lindex $center 1]]
      } else {
        set shapes [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      }
      foreach box $shapes {
        note_shape wire [$net getName] {*}$box
      }
    }
  }
}

# cells and macros, by outline
set cells 0
foreach inst [$block getInsts] {
  incr cells
  set box [$inst getBBox]
  foreach layer [dict keys $bands] {
    note_shape cell [$inst getName] $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

foreach line [lrange $intruders 0 19] {
  puts "  $line  TOO CLOSE"
}
set band_list {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  lappend band_list "$layer [format %.3f [um [dict get $bands $layer]]]"
}
check "edge clearance" [expr {[llength $intruders] == 0 && $wire_shapes > 0 && $supply_boxes > 0}] \
  "[llength $intruders] shapes other than the packet pins lie within half the minimum spacing of the west or east edge\
   ([join $band_list {, }] um; $wire_shapes wire shapes, $supply_boxes supply shapes, $other_pins other pin shapes and $cells cells looked at)"
check_finish "west and east edges [expr {$mismatches || [llength $intruders] ? "do not abut cleanly" : "abut cleanly"}]"
