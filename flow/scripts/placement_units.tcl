foreach lef $::env(UNIT_LEFS) {
  read_lef $lef
}
read_def $::env(UNIT_DEF)
source [file join [file dirname [info script]] units.tcl]

set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($unit)}]
set core_x1 [expr {[$core xMax] / double($unit)}]
set column [expr {($core_x1 - $core_x0) / 4}]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $unit}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $unit}]

proc centre {box} {
  global unit
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc mean {values} {
  expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0}
}

# the lanes and banks own the columns that their pilot pins are spread over,
# the estimator and channel registers the centre half
set intended [dict create]
for {set lane 0} {$lane < 4} {incr lane} {
  set x0 [expr {$core_x0 + $lane * $column}]
  foreach name [list lane$lane bank$lane] {
    dict set intended $name [list $x0 [expr {$x0 + $column}]]
  }
}
foreach name {estimator channels} {
  dict set intended $name [list [expr {$core_x0 + $column}] [expr {$core_x0 + 3 * $column}]]
}

# cells of each unit
set members [dict create]
dict for {id name} $unit_of {
  dict lappend members $name [odb::dbInst_getInst $block $id]
}

puts [format "%-10s %6s %9s %8s  %-27s %-27s %-14s %s" unit cells registers area_um2 "bounding box, um" "box of 90% of cells, um" "centroid, um" "in area"]
foreach name [lsort [dict keys $members]] {
  set insts [dict get $members $name]
  set registers 0
  set area 0.0
  set xs {}
  set ys {}
  set inside 0
  set box_x0 1e9
  set box_y0 1e9
  set box_x1 -1e9
  set box_y1 -1e9
  foreach inst $insts {
    set master [$inst getMaster]
    if {[unit_by_name [$inst getName]] ne "" && [$master isSequential]} {
      incr registers
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($unit * $unit)}]
    set box [$inst getBBox]
    set box_x0 [expr {min($box_x0, [$box xMin] / double($unit))}]
    set box_y0 [expr {min($box_y0, [$box yMin] / double($unit))}]
    set box_x1 [expr {max($box_x1, [$box xMax] / double($unit))}]
    set box_y1 [expr {max($box_y1, [$box yMax] / double($unit))}]
    lassign [centre $box] x y
    lappend xs $x
    lappend ys $y
    if {[dict exists $intended $name]} {
      lassign [dict get $intended $name] low high
      if {$x >= $low && $x < $high} {
        incr inside
      }
    }
  }
  # the box that holds the central 90% of the cells along each axis
  set xs_sorted [lsort -real $xs]
  set ys_sorted [lsort -real $ys]
  set low [expr {int(0.05 * [llength $xs])}]
  set high [expr {int(0.95 * ([llength $xs] - 1))}]
  lassign [list [lindex $xs_sorted $low] [lindex $ys_sorted $low] [lindex $xs_sorted $high] [lindex $ys_sorted $high]] x0 y0 x1 y1
  set share [expr {[dict exists $intended $name] ? [format %.0f%% [expr {100.0 * $inside / [llength $insts]}]] : "-"}]
  puts [format "%-10s %6d %9d %8.1f  %-27s %-27s %-14s %s" $name [llength $insts] $registers $area \
    [format "%.1f..%.1f x %.1f..%.1f" $box_x0 $box_x1 $box_y0 $box_y1] \
    [format "%.1f..%.1f x %.1f..%.1f" $x0 $x1 $y0 $y1] [format "%.1f, %.1f" [mean $xs] [mean $ys]] $share]
}

# registers at the pins: each against the pin that feeds it or that it drives
proc pin_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^g_lane\[(\d+)\]\.u_lane\.pin_(i|q|ref)\[(\d+)\]} $name -> lane kind bit]} {
    set width [expr {$kind eq "ref" ? 2 : 10}]
    return [list lane$lane "pilot_$kind\[[expr {$lane * $width + $bit}]\]"]
  }
  if {[regexp {^g_lane\[(\d+)\]\.u_lane\.pin_(valid|start)} $name -> lane kind]} {
    return [list strobes [dict get {valid pilot_valid start pilot_block_start} $kind]]
  }
  if {[regexp {^u_cfg\.stage1_(data|valid|start|end)(\[\d+\])?} $name -> kind bit]} {
    return [list stage1 cfg_in_$kind$bit]
  }
  if {[regexp {^u_cfg\.cfg_out_(data|valid|start|end)(\[\d+\])?} $name -> kind bit]} {
    return [list stage3 cfg_out_$kind$bit]
  }
  if {[regexp {^u_cfg\.stage2_} $name]} {
    return [list stage2 ""]
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_hold {inst} {
  expr {$inst ne "" && [string match hold* [$inst getName]]}
}

# hold buffers in a row straight in front of a register's D pin
proc holds_before {inst} {
  set count 0
  set driver [driver_of [[$inst findITerm D] getNet]]
  while {[is_hold $driver]} {
    incr count
    set driver [driver_of [[$driver findITerm A] getNet]]
  }
  return $count
}

set pin_distances [dict create]
set pin_holds [dict create]
foreach inst [$block getInsts] {
  set found [pin_of [$inst getName]]
  if {$found eq ""} {
    continue
  }
  lassign $found group port
  set place [centre [$inst getBBox]]
  if {$port eq ""} {
    set target [list $centre_x $centre_y]
  } else {
    set target [centre [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]]
  }
  dict lappend pin_distances $group [distance $place $target]
  dict lappend pin_holds $group [holds_before $inst]
}
puts ""
puts [format "%-10s %-11s %9s %8s %7s %13s" registers "to" count mean_um max_um hold_buffers]
foreach group [lsort [dict keys $pin_distances]] {
  set values [dict get $pin_distances $group]
  set target [expr {$group eq "stage2" ? "die centre" : "own pin"}]
  puts [format "%-10s %-11s %9d %8.1f %7.1f %13d" $group $target [llength $values] [mean $values] \
    [tcl::mathfunc::max {*}$values] [tcl::mathop::+ {*}[dict get $pin_holds $group]]]
}

# units against the signal pins of the SRAM they use
proc sram_pins {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lassign [centre [$iterm getBBox]] x y
      lappend xs $x
      lappend ys $y
    }
  }
  list [mean $xs] [mean $ys]
}

proc unit_centroid {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [centre [$inst getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  list [mean $xs] [mean $ys]
}

puts ""
puts [format "%-10s %-9s %-14s %11s %11s" unit sram "sram pins, um" centroid_um median_um]
set pairs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set sram [dict get $unit_of [$inst getId]]
  set pins [sram_pins $inst]
  if {$sram eq "state"} {
    set users {estimator}
  } else {
    set users [list [string map {history bank} $sram] $sram estimator]
  }
  foreach user $users {
    set insts [lsearch -all -inline -not [dict get $members $user] $inst]
    set distances [lsort -real [lmap other $insts {distance [centre [$other getBBox]] $pins}]]
    lappend pairs [format "%-10s %-9s %-14s %11.1f %11.1f" $user $sram [format "%.1f, %.1f" {*}$pins] \
      [distance [unit_centroid $insts] $pins] [lindex $distances [expr {[llength $distances] / 2}]]]
  }
}
puts [join [lsort $pairs] "\n"]

# hold buffers, by the unit of the cells that they drive and by where each
# row of them ends: at a scan input, an output port, behind an input port
# (through at most two cells), or in front of an SRAM and its arbiter
proc port_behind {inst depth} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [driver_of $net]
    if {$depth > 1 && $driver ne "" && ![[$driver getMaster] isSequential] && [port_behind $driver [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

set hold [dict create]
set hold_ends [dict create]
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  dict incr hold [dict get $unit_of [$inst getId]]
  if {[is_hold [driver_of [[$inst findITerm A] getNet]]]} {
    continue
  }
  set length 1
  set last $inst
  while {1} {
    set net [[$last findITerm Y] getNet]
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $sinks] == 1 && [is_hold [[lindex $sinks 0] getInst]]} {
      set last [[lindex $sinks 0] getInst]
      incr length
    } else {
      break
    }
  }
  set first [lindex $sinks 0]
  if {[llength [$net getBTerms]]} {
    set end "output port"
  } elseif {$first ne "" && [[$first getMTerm] getName] eq "SI"} {
    set end "scan input"
  } elseif {[port_behind $inst 3]} {
    set end "input port"
  } elseif {[string match history* [dict get $unit_of [$inst getId]]] || [dict get $unit_of [$inst getId]] eq "state"} {
    set end "SRAM"
  } else {
    set end other
  }
  dict incr hold_ends $end $length
}
if {[dict size $hold]} {
  puts ""
  puts [format "%-10s %s" unit hold_buffers]
  foreach name [lsort [dict keys $hold]] {
    puts [format "%-10s %d" $name [dict get $hold $name]]
  }
  puts ""
  puts [format "%-12s %s" "row ends" hold_buffers]
  foreach end [lsort [dict keys $hold_ends]] {
    puts [format "%-12s %d" $end [dict get $hold_ends $end]]
  }
}
