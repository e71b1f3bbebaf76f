set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch [expr {round($::env(SPARE_PITCH) * $unit)}]

# one group: two scan flip-flops, the gates of a small logic change and
# their tie cells, in this order along one row
set flavour $::env(SPARE_FLAVOUR)
set mix {
  flop0 SDFHx1 flop1 SDFHx1 nand0 NAND2x1 nand1 NAND2x1 nor0 NOR2x1 nor1 NOR2x1
  inv0 INVx1 inv1 INVx1 aoi AOI22x1 oai OAI22x1 xor XOR2x1 tie_high TIEHIx1 tie_low TIELOx1
}
set group_width 0
foreach {role cell} $mix {
  set master [$db findMaster ${cell}_ASAP7_75t_$flavour]
  if {$master eq "NULL"} {
    error "spare cells: no master ${cell}_ASAP7_75t_$flavour"
  }
  set masters($role) $master
  incr group_width [$master getWidth]
}

# cells already placed (taps, end caps, port buffers) are kept clear of
proc row_obstacles {block row} {
  set box [$row getBBox]
  set spans {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell yMin] < [$box yMax] && [$cell yMax] > [$box yMin]} {
      lappend spans [list [$cell xMin] [$cell xMax]]
    }
  }
  return [lsort -integer -index 0 $spans]
}

# cell by cell from the legal site nearest to x, each cell past any obstacle
# in its way, so that a tap splits the group rather than moving it; at the
# end of a row segment the group moves back by its overflow, and the start
# list is empty where it then still does not fit
proc group_starts {row x widths spans} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set origin [$box xMin]
  set x [expr {max($origin, $origin + round(double($x - $origin) / $site) * $site)}]
  foreach attempt {0 1} {
    set starts {}
    set cell_x $x
    foreach width $widths {
      foreach span $spans {
        lassign $span low high
        if {$cell_x < $high && $cell_x + $width > $low} {
          set cell_x [expr {$origin + (($high - $origin + $site - 1) / $site) * $site}]
        }
      }
      lappend starts $cell_x
      incr cell_x $width
    }
    set overflow [expr {$cell_x - [$box xMax]}]
    if {$overflow <= 0} {
      return $starts
    }
    set x [expr {$x - (($overflow + $site - 1) / $site) * $site}]
    if {$x < $origin} {
      return {}
    }
  }
  return {}
}

# grid points at half a pitch from the core's lower left corner; a group
# takes the nearest row segment under its point, within a quarter pitch, and
# a point without one is dropped
set scan_enable [$block findNet scan_en]
set clock [[$block findBTerm clk] getNet]
set reach [expr {$pitch / 4}]
set widths {}
foreach {role cell} $mix {
  lappend widths [$masters($role) getWidth]
}
set groups 0
set dropped 0
set obstacles [dict create]
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  set nearby {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set offset [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$offset <= $reach} {
      lappend nearby [list $offset $row]
    }
  }
  set nearby [lsort -integer -index 0 $nearby]
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    set target [expr {$x - $group_width / 2}]
    set starts {}
    foreach entry $nearby {
      set row [lindex $entry 1]
      set box [$row getBBox]
      if {$x < [$box xMin] || $x > [$box xMax]} {
        continue
      }
      if {![dict exists $obstacles [$row getName]]} {
        dict set obstacles [$row getName] [row_obstacles $block $row]
      }
      set starts [group_starts $row $target $widths [dict get $obstacles [$row getName]]]
      if {[llength $starts] && abs([lindex $starts 0] + $group_width / 2 - $x) <= $reach} {
        break
      }
      set starts {}
    }
    if {![llength $starts]} {
      incr dropped
      continue
    }

    # tie cells and tie nets take different names, since a net named like
    # an instance loses its wires when a SPEF is read back
    set prefix [format "spare_%02d" $groups]
    set high [odb::dbNet_create $block ${prefix}_high]
    set low [odb::dbNet_create $block ${prefix}_low]
    set placed {}
    foreach {role cell} $mix start $starts {
      set inst [odb::dbInst_create $block $masters($role) ${prefix}_$role]
      $inst setOrient [$row getOrient]
      $inst setLocation $start [[$row getBBox] yMin]
      $inst setPlacementStatus FIRM
      lappend placed [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
      set instance($role) $inst
    }
    dict set obstacles [$row getName] [lsort -integer -index 0 [concat [dict get $obstacles [$row getName]] $placed]]

    # tie outputs, then every gate input on a tie; the flip-flops load
    # their tied D on capture only, since SE and SI stay in the scan chain
    [$instance(tie_high) findITerm H] connect $high
    [$instance(tie_low) findITerm L] connect $low
    foreach {role net} [list nand0 $high nand1 $high nor0 $low nor1 $low inv0 $low inv1 $low aoi $low oai $high xor $low] {
      foreach iterm [$instance($role) getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $net
        }
      }
      $instance($role) setDoNotTouch 1
    }
    foreach role {tie_high tie_low} {
      $instance($role) setDoNotTouch 1
    }
    foreach role {flop0 flop1} {
      [$instance($role) findITerm D] connect $low
      [$instance($role) findITerm SE] connect $scan_enable
      [$instance($role) findITerm CLK] connect $clock
    }
    $high setDoNotTouch 1
    $low setDoNotTouch 1
    incr groups
  }
}

global_connect
set area [expr {$groups * $group_width * [[$db findMaster SDFHx1_ASAP7_75t_$flavour] getHeight] / double($unit * $unit)}]
puts [format "spare cells: %d groups on a %.2f um grid, %d grid points without room, %.1f um2" \
  $groups [expr {$pitch / double($unit)}] $dropped $area]
