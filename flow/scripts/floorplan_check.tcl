set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set problems {}

# macros: inside the core, on the grid, apart, and gaps of zero or at least 14 um
set least_gap [expr {round(14.0 * $unit)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isFixed]} {
    lappend problems "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend problems "$name is off the manufacturing grid"
  }
  foreach {edge gap} [list west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}]] {
    if {$gap > 0 && $gap < $least_gap} {
      lappend problems "$name leaves [expr {$gap / double($unit)}] um to the $edge core edge"
    }
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    set gap_x [expr {max([$other_box xMin] - [$box xMax], [$box xMin] - [$other_box xMax])}]
    set gap_y [expr {max([$other_box yMin] - [$box yMax], [$box yMin] - [$other_box yMax])}]
    if {$gap_x < 0 && $gap_y < 0} {
      lappend problems "$name overlaps [$other getName]"
    } elseif {$gap_y < 0 && $gap_x > 0 && $gap_x < $least_gap} {
      lappend problems "$name is [expr {$gap_x / double($unit)}] um from [$other getName]"
    }
  }
}

# supplies: every supply pin on its net, and each net one connected grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] has no supply net"
    }
  }
}
source [file join [file dirname [info script]] upper_metal_rc.tcl]
set grid_options {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    set grid_options -floorplanning
    break
  }
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name {*}$grid_options -error_file $::env(REPORTS_DIR)/grid_$net_name.rpt} message]} {
    lappend problems "$net_name: $message"
  }
}

if {[llength $problems]} {
  foreach problem $problems {
    puts "floorplan check: $problem"
  }
  error "floorplan check failed: [llength $problems] problems"
}
puts "floorplan check: [llength $macros] macros legal, supplies connected"
