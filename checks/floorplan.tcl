source [file join [file dirname [info script]] common.tcl]

set block [read_layout [need_env CHECK_DEF]]
set tolerance 0.1
set min_gap 14.0

# item groups, floorplan and scan unless CHECK_ITEMS names others: start
# (utilisation of the floorplan stage's layout), floorplan (outline to
# routing layers) and scan (flip-flops, chains and scan enable)
set groups {floorplan scan}
if {[info exists ::env(CHECK_ITEMS)] && $::env(CHECK_ITEMS) ne ""} {
  set groups $::env(CHECK_ITEMS)
}
foreach group $groups {
  if {$group ni {start floorplan scan}} {
    check_abort "unknown item group $group (start, floorplan, scan)"
  }
}
set summary {}

# cell area by kind: the SRAMs, the spare cells, and the other cells that
# are not physical only (taps and end caps, fill, decap)
proc cell_areas {block} {
  set areas [dict create macro 0.0 spare 0.0 cell 0.0 spares 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      dict set areas macro [expr {[dict get $areas macro] + $area}]
    } elseif {[string match spare_* [$inst getName]]} {
      dict set areas spare [expr {[dict get $areas spare] + $area}]
      dict incr areas spares
    } elseif {![is_physical_only [$master getName]]} {
      dict set areas cell [expr {[dict get $areas cell] + $area}]
    }
  }
  return $areas
}

proc core_area {block} {
  set core [$block getCoreArea]
  expr {[um [expr {[$core xMax] - [$core xMin]}]] * [um [expr {[$core yMax] - [$core yMin]}]]}
}

# the starting utilisation is that of the synthesized netlist with its SRAMs
# in the floorplan's core, each flip-flop counted as the SDFHx1 that
# replaces it; the floorplan stage's own figure, after its setup repair and
# tie cells, and the spare cells are reported beside it
if {"start" in $groups} {
  set db [ord::get_db]
  set netlist_area 0.0
  set netlist_cells 0
  set stream [open [need_file [need_env CHECK_NETLIST]]]
  while {[gets $stream line] >= 0} {
    if {![regexp {^\s*([A-Za-z][A-Za-z0-9_]*)\s+\S+\s*\($} $line -> master_name] || $master_name eq "module"} {
      continue
    }
    regsub {^DFFHQNx\d_} $master_name SDFHx1_ master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      close $stream
      check_abort "the netlist names $master_name, which no library holds"
    }
    set netlist_area [expr {$netlist_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    incr netlist_cells
  }
  close $stream
  if {$netlist_cells == 0} {
    check_abort "no cell found in $::env(CHECK_NETLIST)"
  }
  set areas [cell_areas $block]
  set core_area [core_area $block]
  set start [expr {100.0 * $netlist_area / $core_area}]
  check "starting utilisation" [expr {abs($start - 52.0) <= 0.5}] \
    [format "%d cells and SRAMs of the synthesized netlist %.1f um2 in a core of %.1f um2, %.2f%% (52%% within 0.5 points)" \
      $netlist_cells $netlist_area $core_area $start]
  puts [format "  floorplan stage: cells and SRAMs %.1f um2, %.2f%%; %d spare cells %.1f um2 beside, %.2f%% with them (reported)" \
    [expr {[dict get $areas cell] + [dict get $areas macro]}] \
    [expr {100.0 * ([dict get $areas cell] + [dict get $areas macro]) / $core_area}] \
    [dict get $areas spares] [dict get $areas spare] \
    [expr {100.0 * ([dict get $areas cell] + [dict get $areas macro] + [dict get $areas spare]) / $core_area}]]
  lappend summary [format "starting utilisation %.2f%%" $start]
}

if {"floorplan" in $groups} {
  set die [$block getDieArea]
  set die_x0 [um [$die xMin]]
  set die_y0 [um [$die yMin]]
  set die_x1 [um [$die xMax]]
  set die_y1 [um [$die yMax]]
  set die_width [expr {$die_x1 - $die_x0}]
  set die_height [expr {$die_y1 - $die_y0}]
  set core [$block getCoreArea]
  set core_x0 [um [$core xMin]]
  set core_y0 [um [$core yMin]]
  set core_x1 [um [$core xMax]]
  set core_y1 [um [$core yMax]]

  # outline
  set aspect [expr {$die_width / $die_height}]
  check outline [expr {abs($aspect - 2.0) <= 0.06}] \
    [format "die %.2f x %.2f um, %.3f:1 (2:1 within 3%%); core %.3f:1" $die_width $die_height $aspect \
      [expr {($core_x1 - $core_x0) / ($core_y1 - $core_y0)}]]

  # utilisation: the starting figure is judged on the floorplan stage's
  # layout (group start), and the placed one is reported, since routability
  # is judged by the global route's overflow and the router's violations
  set std_area 0.0
  set macro_area 0.0
  set spare_area 0.0
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      lappend macros $inst
    } elseif {[string match spare_* [$inst getName]]} {
      set spare_area [expr {$spare_area + $area}]
    } elseif {![is_physical_only [$master getName]] || [string match TAPCELL* [$master getName]]} {
      set std_area [expr {$std_area + $area}]
    }
  }
  set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
  set utilisation [expr {100.0 * ($std_area + $macro_area) / $core_area}]
  set row_utilisation [expr {100.0 * $std_area / ($core_area - $macro_area)}]
  set setting [flow_setting FLOORPLAN_UTILIZATION]
  if {$setting eq ""} {
    set setting [flow_setting CORE_UTILIZATION]
  } elseif {[string is double -strict $setting]} {
    set setting [expr {100.0 * $setting}]
  }
  set figure [format "placed cells, taps and SRAMs %.1f%% of the core (%.1f%% of the rows outside the SRAMs), %.1f%% with the spare cells' %.1f um2" \
    $utilisation $row_utilisation [expr {$utilisation + 100.0 * $spare_area / $core_area}] $spare_area]
  if {![string is double -strict $setting]} {
    check "utilisation setting" 0 "no floorplan utilisation in $::env(FLOW_SETTINGS); $figure"
  } else {
    check "utilisation setting" [expr {abs($setting - 52.0) < 0.01}] "flow sizes the core for $setting% (52%)"
  }
  puts "  placed utilisation: $figure (reported)"

  # macro row
  set expected {
    fakeram_256x64 0 MY
    fakeram_256x64 1 MY
    fakeram7_128x64 - MY
    fakeram_256x64 2 R0
    fakeram_256x64 3 R0
  }
  set found {}
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    set lane -
    regexp {g_lane\W*(\d)} [$inst getName] -> lane
    set box [$inst getBBox]
    lappend found [list [um [$box xMin]] $master $lane [$inst getOrient] $inst]
  }
  set found [lsort -real -index 0 $found]
  set order_ok [expr {[llength $found] == 5}]
  set order_text {}
  set orient_ok $order_ok
  set orient_text {}
  foreach entry $found {
    lassign $entry x master lane orient inst
    lappend order_text "$master/$lane"
    lappend orient_text "[$inst getName] $orient"
  }
  if {$order_ok} {
    foreach entry $found {master lane orient} $expected {
      lassign $entry x found_master found_lane found_orient
      if {$found_master ne $master || $found_lane ne $lane} {
        set order_ok 0
      }
      if {$found_orient ne $orient} {
        set orient_ok 0
      }
    }
  }
  check "macro order" $order_ok "west to east [join $order_text {, }] (hist0, hist1, state, hist2, hist3)"
  check "macro orientation" $orient_ok "[join $orient_text {, }] (MY MY MY R0 R0)"

  set north_ok [expr {[llength $macros] > 0}]
  set north_text {}
  foreach inst $macros {
    set top [um [[$inst getBBox] yMax]]
    lappend north_text [format %.3f [expr {$core_y1 - $top}]]
    if {abs($core_y1 - $top) > $tolerance} {
      set north_ok 0
    }
  }
  check "macros at north edge" $north_ok "core top minus macro top [join $north_text {, }] um"

  if {[llength $found] > 0} {
    set west [expr {[um [[[lindex $found 0 4] getBBox] xMin]] - $core_x0}]
    set east [expr {$core_x1 - [um [[[lindex $found end 4] getBBox] xMax]]}]
    check "outer macros flush" [expr {abs($west) <= $tolerance && abs($east) <= $tolerance}] \
      [format "west %.3f um, east %.3f um from the core edge" $west $east]
  }

  # gaps beside macros
  proc span_overlap {a0 a1 b0 b1} {
    return [expr {min($a1, $b1) - max($a0, $b0) > 0.001}]
  }
  set boxes {}
  foreach inst $macros {
    set box [$inst getBBox]
    lappend boxes [list $inst [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  set gap_ok [expr {[llength $boxes] > 0}]
  set gap_text {}
  foreach entry $boxes {
    lassign $entry inst x0 y0 x1 y1
    set gap(west) [expr {$x0 - $core_x0}]
    set gap(east) [expr {$core_x1 - $x1}]
    set gap(south) [expr {$y0 - $core_y0}]
    set gap(north) [expr {$core_y1 - $y1}]
    foreach other $boxes {
      lassign $other other_inst ox0 oy0 ox1 oy1
      if {$other_inst eq $inst} {
        continue
      }
      if {[span_overlap $y0 $y1 $oy0 $oy1]} {
        if {$ox1 <= $x0 + $tolerance} {
          set gap(west) [expr {min($gap(west), $x0 - $ox1)}]
        } elseif {$ox0 >= $x1 - $tolerance} {
          set gap(east) [expr {min($gap(east), $ox0 - $x1)}]
        } else {
          set gap(west) -1.0
        }
      }
      if {[span_overlap $x0 $x1 $ox0 $ox1]} {
        if {$oy1 <= $y0 + $tolerance} {
          set gap(south) [expr {min($gap(south), $y0 - $oy1)}]
        } elseif {$oy0 >= $y1 - $tolerance} {
          set gap(north) [expr {min($gap(north), $oy0 - $y1)}]
        }
      }
    }
    foreach side {west east south north} {
      set value $gap($side)
      set macro_gap([$inst getName],$side) $value
      if {$value < -$tolerance || ($value > $tolerance && $value < $min_gap)} {
        set gap_ok 0
        lappend gap_text [format "%s %s %.3f um" [$inst getName] $side $value]
      }
    }
  }
  set between {}
  for {set i 1} {$i < [llength $found]} {incr i} {
    set left [[lindex $found [expr {$i - 1}] 4] getBBox]
    set right [[lindex $found $i 4] getBBox]
    lappend between [format %.2f [expr {[um [$right xMin]] - [um [$left xMax]]}]]
  }
  if {$gap_ok} {
    set gap_text "gaps between macros [join $between {, }] um, each side zero or at least $min_gap um"
  } else {
    set gap_text "[join $gap_text {; }] (zero or at least $min_gap um)"
  }
  check "gaps beside macros" $gap_ok $gap_text

  set short_rows {}
  set shortest 1e9
  foreach row [$block getRows] {
    set box [$row getBBox]
    set length [um [expr {[$box xMax] - [$box xMin]}]]
    set shortest [expr {min($shortest, $length)}]
    if {$length < $min_gap} {
      lappend short_rows [format "%s %.2f um" [$row getName] $length]
    }
  }
  check "row lengths" [expr {[llength [$block getRows]] > 0 && [llength $short_rows] == 0}] \
    [expr {[llength $short_rows] ? "[llength $short_rows] rows under $min_gap um: [join [lrange $short_rows 0 4] {, }]" : [format "shortest row %.2f um" $shortest]}]

  # keep-outs: a halo, a placement blockage or rows held back, on every side that faces placeable area
  set blockages {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  set keepout_ok [expr {[llength $boxes] > 0}]
  set keepout_text {}
  set keepout_min 1e9
  foreach entry $boxes {
    lassign $entry inst x0 y0 x1 y1
    set halo [$inst getHalo]
    foreach side {west east south} {
      if {$macro_gap([$inst getName],$side) <= $tolerance} {
        continue
      }
      set keepout 0.0
      if {$halo ne "NULL"} {
        set halo_width(west) [um [$halo xMin]]
        set halo_width(south) [um [$halo yMin]]
        set halo_width(east) [um [$halo xMax]]
        if {[string match *MY* [$inst getOrient]] || [$inst getOrient] eq "R180"} {
          set halo_width(west) [um [$halo xMax]]
          set halo_width(east) [um [$halo xMin]]
        }
        set keepout $halo_width($side)
      }
      set row_distance 1e9
      foreach row [$block getRows] {
        set box [$row getBBox]
        set rx0 [um [$box xMin]]
        set ry0 [um [$box yMin]]
        set rx1 [um [$box xMax]]
        set ry1 [um [$box yMax]]
        if {$side ne "south" && [span_overlap $y0 $y1 $ry0 $ry1]} {
          if {[span_overlap $x0 $x1 $rx0 $rx1]} {
            set row_distance 0.0
          } elseif {$side eq "west" && $rx1 <= $x0} {
            set row_distance [expr {min($row_distance, $x0 - $rx1)}]
          } elseif {$side eq "east" && $rx0 >= $x1} {
            set row_distance [expr {min($row_distance, $rx0 - $x1)}]
          }
        }
        if {$side eq "south" && [span_overlap $x0 $x1 $rx0 $rx1]} {
          if {[span_overlap $y0 $y1 $ry0 $ry1]} {
            set row_distance 0.0
          } elseif {$ry1 <= $y0 + 0.001} {
            set row_distance [expr {min($row_distance, $y0 - $ry1)}]
          }
        }
      }
      if {$row_distance < 1e9} {
        set keepout [expr {max($keepout, $row_distance)}]
      }
      foreach blockage $blockages {
        lassign $blockage bx0 by0 bx1 by1
        if {$side eq "west" && abs($bx1 - $x0) <= $tolerance && [span_overlap $y0 $y1 $by0 $by1]} {
          set keepout [expr {max($keepout, $bx1 - $bx0)}]
        } elseif {$side eq "east" && abs($bx0 - $x1) <= $tolerance && [span_overlap $y0 $y1 $by0 $by1]} {
          set keepout [expr {max($keepout, $bx1 - $bx0)}]
        } elseif {$side eq "south" && abs($by1 - $y0) <= $tolerance && [span_overlap $x0 $x1 $bx0 $bx1]} {
          set keepout [expr {max($keepout, $by1 - $by0)}]
        }
      }
      set keepout_min [expr {min($keepout_min, $keepout)}]
      if {$keepout <= 0.001} {
        set keepout_ok 0
        lappend keepout_text "[$inst getName] $side"
      }
    }
  }
  if {$keepout_ok} {
    check "macro keep-outs" 1 [format "at least %.2f um on every open side" $keepout_min]
  } else {
    check "macro keep-outs" 0 "none at [join $keepout_text {, }]"
  }

  # pins
  set column_width [expr {$die_width / 4.0}]
  set pin_problems {}
  set pin_count 0
  set south_pins {}
  set clk_x ""
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr pin_count
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] == 0} {
      lappend pin_problems "$name has [llength $bpins] pins"
      continue
    }
    set shape [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$shape getTechLayer] getName]
    set x0 [um [$shape xMin]]
    set y0 [um [$shape yMin]]
    set x1 [um [$shape xMax]]
    set y1 [um [$shape yMax]]
    set x [expr {($x0 + $x1) / 2.0}]
    set side none
    if {abs($x0 - $die_x0) <= 0.001} {
      set side west
    } elseif {abs($x1 - $die_x1) <= 0.001} {
      set side east
    } elseif {abs($y0 - $die_y0) <= 0.001} {
      set side south
    } elseif {abs($y1 - $die_y1) <= 0.001} {
      set side north
    }
    set want_side south
    set want_x0 $die_x0
    set want_x1 $die_x1
    if {[string match cfg_in_* $name]} {
      set want_side west
    } elseif {[string match cfg_out_* $name]} {
      set want_side east
    } elseif {[regexp {^pilot_[iq]\[(\d+)\]$} $name -> bit]} {
      set lane [expr {$bit / 10}]
      set want_x0 [expr {$die_x0 + $lane * $column_width}]
      set want_x1 [expr {$want_x0 + $column_width}]
    } elseif {[regexp {^pilot_ref\[(\d+)\]$} $name -> bit]} {
      set lane [expr {$bit / 2}]
      set want_x0 [expr {$die_x0 + $lane * $column_width}]
      set want_x1 [expr {$want_x0 + $column_width}]
    } elseif {[regexp {^(pilot_valid|pilot_block_start|inst_id\[\d+\]|clk)$} $name]} {
    } elseif {$name eq "rst_n"} {
      set want_x1 [expr {$die_x0 + $column_width}]
    } elseif {[string match nef_* $name]} {
      set want_x0 [expr {$die_x0 + $column_width}]
      set want_x1 [expr {$die_x1 - $column_width}]
    } elseif {[string match scan_* $name]} {
      set want_x0 [expr {$die_x1 - $column_width}]
    } else {
      lappend pin_problems "$name is not a port of the interface"
      continue
    }
    set want_layer [expr {$want_side eq "south" ? "M5" : "M4"}]
    if {$side ne $want_side} {
      lappend pin_problems "$name on the $side edge, not $want_side"
    } elseif {$layer ne $want_layer} {
      lappend pin_problems "$name on $layer, not $want_layer"
    } elseif {$side eq "south" && ($x < $want_x0 || $x > $want_x1)} {
      lappend pin_problems [format "%s at x %.2f, outside %.2f to %.2f" $name $x $want_x0 $want_x1]
    }
    if {$side eq "south"} {
      lappend south_pins [list $x $name]
    }
    if {$name eq "clk"} {
      set clk_x $x
    }
  }
  check "pin sides" [expr {$pin_count > 0 && [llength $pin_problems] == 0}] \
    [expr {[llength $pin_problems] ? "[llength $pin_problems] wrong: [join [lrange $pin_problems 0 5] {; }]" : "$pin_count signal pins on their edges, layers and lane columns"}]

  set westmost [lindex [lsort -real -index 0 $south_pins] 0 1]
  check "clock pin" [expr {$clk_x ne "" && $westmost eq "clk" && $clk_x - $die_x0 <= 10.0}] \
    [expr {$clk_x eq "" ? "no clk pin" : [format "clk at x %.2f um, westmost south pin %s" [expr {$clk_x - $die_x0}] $westmost]}]

  # routing layers
  set max_layer [flow_setting MAX_ROUTING_LAYER]
  check "routing layers" [expr {$max_layer eq "M6"}] \
    "MAX_ROUTING_LAYER [expr {$max_layer eq {} ? {not set} : $max_layer}] (M6)"
  lappend summary [format "utilisation %.1f%%" $utilisation]
}

if {"scan" in $groups} {
  # scan inputs and scan outputs reached from a net through buffers and inverters
  proc scan_loads {net inversions} {
    set reached {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend reached [list flop $inst $inversions]
      } elseif {[is_repeater $master] || ([string match scan_out_gate_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A")} {
        # the chain's end passes an AND with scan_en on its way to scan_out
        set out [output_iterm $inst]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          set step [is_inverter [$master getName]]
          lappend reached {*}[scan_loads [$out getNet] [expr {$inversions + $step}]]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend reached [list port $bterm $inversions]
      }
    }
    return $reached
  }

  set scan_flops 0
  set plain_flops {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match SDF* $master_name]} {
      incr scan_flops
    } elseif {[regexp {^(ASYNC_)?DFF} $master_name]} {
      lappend plain_flops [$inst getName]
    }
  }
  check "scan flops" [expr {$scan_flops > 0 && [llength $plain_flops] == 0}] \
    "$scan_flops scan flip-flops, [llength $plain_flops] others[expr {[llength $plain_flops] ? " ([join [lrange $plain_flops 0 3] {, }])" : ""}]"

  set lengths {}
  set chain_problems {}
  set chained 0
  set chain_file ""
  if {[info exists ::env(CHAIN_REPORT)] && $::env(CHAIN_REPORT) ne ""} {
    set chain_file [open $::env(CHAIN_REPORT) w]
  }
  for {set k 0} {$k < 8} {incr k} {
    set bterm [$block findBTerm "scan_in\[$k\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend chain_problems "scan_in\[$k\] missing"
      lappend lengths 0
      continue
    }
    set net [$bterm getNet]
    set length 0
    set inversions 0
    set end ""
    while {1} {
      set reached [scan_loads $net $inversions]
      if {[llength $reached] != 1} {
        set end "[llength $reached] scan loads after $length flip-flops"
        break
      }
      lassign [lindex $reached 0] kind object inversions
      if {$kind eq "port"} {
        set end [$object getName]
        break
      }
      if {[info exists visited($object)] || $length > 100000} {
        set end "a loop"
        break
      }
      set visited($object) 1
      incr length
      incr inversions
      set out [output_iterm $object]
      if {$out eq "NULL" || [$out getNet] eq "NULL"} {
        set end "an open output after $length flip-flops"
        break
      }
      set net [$out getNet]
    }
    lappend lengths $length
    incr chained $length
    if {$end ne "scan_out\[$k\]"} {
      lappend chain_problems "chain $k ends at $end"
    }
    if {$chain_file ne ""} {
      puts $chain_file "$k $length [expr {$inversions % 2}]"
    }
  }
  if {$chain_file ne ""} {
    close $chain_file
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  check "scan chains" [expr {[llength $chain_problems] == 0 && $chained == $scan_flops}] \
    "[expr {[llength $chain_problems] ? "[join [lrange $chain_problems 0 2] {; }]; " : ""}]$chained of $scan_flops flip-flops in 8 chains"
  check "chain balance" [expr {$shortest > 0 && $longest - $shortest <= 1}] \
    "lengths [join $lengths { }] (within one flip-flop)"

  set enable_problems 0
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm SE] getNet]
    set inverted 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      if {[llength [$net getBTerms]] > 0} {
        break
      }
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || ![is_repeater [$driver getMaster]]} {
        set net NULL
        break
      }
      incr inverted [is_inverter [[$driver getMaster] getName]]
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
    if {$net eq "NULL" || [[lindex [$net getBTerms] 0] getName] ne "scan_en" || $inverted % 2} {
      incr enable_problems
    }
  }
  check "scan enable" [expr {$scan_flops > 0 && $enable_problems == 0}] \
    "[expr {$scan_flops - $enable_problems}] of $scan_flops scan enables driven from scan_en through buffers"
  lappend summary "chains [join $lengths /]"
}

check_finish [join $summary {, }]
