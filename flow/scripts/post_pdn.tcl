set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set unit [$block getDbUnitsPerMicron]

proc boxes_on {net layer_name} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend found $box
      }
    }
  }
  return $found
}

# M7 pads in columns under the M9 straps, each carrying a via stack from an M6
# strap to the M8 strap over it; M7 keeps no other supply metal, so the chip
# can route across the block on M7
set columns {}
foreach net_name {VDD VSS} {
  foreach box [boxes_on [$block findNet $net_name] M9] {
    lappend columns [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set columns [lsort -integer -unique $columns]

set m7 [$tech findLayer M7]
set via_lower [$tech findVia VIA67]
set via_upper [$tech findVia VIA78]
set cut_pitch [expr {round(0.078 * $unit)}]
set pad_half_width [expr {round(0.272 * $unit)}]

set stacks 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  foreach upper [boxes_on $net M8] {
    foreach lower [boxes_on $net M6] {
      if {[$lower yMin] < [$upper yMin] || [$lower yMax] > [$upper yMax]} {
        continue
      }
      set y [expr {([$lower yMin] + [$lower yMax]) / 2}]
      set half_height [expr {([$lower yMax] - [$lower yMin]) / 2}]
      foreach x $columns {
        if {$x - $pad_half_width < max([$lower xMin], [$upper xMin]) || $x + $pad_half_width > min([$lower xMax], [$upper xMax])} {
          continue
        }
        odb::dbSBox_create $swire $m7 [expr {$x - $pad_half_width}] [expr {$y - $half_height}] \
          [expr {$x + $pad_half_width}] [expr {$y + $half_height}] STRIPE
        for {set column -3} {$column <= 3} {incr column} {
          for {set row -1} {$row <= 1} {incr row} {
            set cut_x [expr {$x + $column * $cut_pitch}]
            set cut_y [expr {$y + $row * $cut_pitch}]
            odb::dbSBox_create $swire $via_lower $cut_x $cut_y STRIPE
            odb::dbSBox_create $swire $via_upper $cut_x $cut_y STRIPE
          }
        }
        incr stacks
      }
    }
  }
}
puts "power grid: $stacks via stacks from M6 to M8 in [llength $columns] columns"
if {$stacks == 0} {
  error "no M6 strap lies under an M8 strap"
}

# spare cells for metal-only changes, fixed before global placement
if {[info exists ::env(SPARE_CELLS)] && $::env(SPARE_CELLS)} {
  source [file join [file dirname [info script]] spare_cells.tcl]
}

source [file join [file dirname [info script]] floorplan_check.tcl]
