source [file join [file dirname [info script]] common.tcl]

set block [read_layout [need_env CHECK_DEF]]
set report_path [expr {[info exists ::env(SPARE_REPORT)] ? $::env(SPARE_REPORT) : ""}]
set dbu [$block getDefUnits]
set window [expr {30 * $dbu}]
set reach [expr {20.0 * $dbu}]
set least_groups 4

set roles {
  flop0 SDFHx1 flop1 SDFHx1 nand0 NAND2x1 nand1 NAND2x1 nor0 NOR2x1 nor1 NOR2x1
  inv0 INVx1 inv1 INVx1 aoi AOI22x1 oai OAI22x1 xor XOR2x1 tie_high TIEHIx1 tie_low TIELOx1
}
set flop_roles {flop0 flop1}
set tie_roles {tie_high tie_low}
set gate_roles {nand0 nand1 nor0 nor1 inv0 inv1 aoi oai xor}

# groups by index
set groups [dict create]
set strays {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  if {![regexp {^spare_(\d\d)_(\w+)$} $name -> index role] || ![dict exists $roles $role]} {
    lappend strays $name
    continue
  }
  dict set groups $index $role $inst
}
if {[dict size $groups] == 0} {
  check_abort "no spare cells (spare_<group>_<role>) in [file tail $::env(CHECK_DEF)]"
}
set groups [lsort -stride 2 -index 0 $groups]

# spares that a metal-only change uses, from its assignment table
set kinds {
  flop0 DFF flop1 DFF nand0 NAND2 nand1 NAND2 nor0 NOR2 nor1 NOR2 inv0 INV inv1 INV
  aoi AOI22 oai OAI22 xor XOR2 tie_high TIEHI tie_low TIELO
}
set assignment_path [expr {[info exists ::env(SPARE_ASSIGNMENT)] ? $::env(SPARE_ASSIGNMENT) : ""}]
set used [dict create]
set assignment_problems {}
if {$assignment_path ne ""} {
  if {[catch {set channel [open [need_file $assignment_path]]; set text [read $channel]; close $channel} message]} {
    check_abort "cannot read $assignment_path: $message"
  }
  set lines [split [string trimright $text "\n"] "\n"]
  if {[lindex $lines 0] ne "gate\ttype\tspare\tgroup\tanchor\tdistance_um"} {
    lappend assignment_problems "line 1 is not the header"
  }
  set number 1
  foreach line [lrange $lines 1 end] {
    incr number
    set fields [split $line "\t"]
    lassign $fields gate type spare group anchor distance
    if {[llength $fields] != 6 || $gate eq "" || $anchor eq "" || ![string is double -strict $distance]} {
      lappend assignment_problems "line $number unparsed"
      continue
    }
    if {![regexp {^spare_(\d\d)_(\w+)$} $spare -> index role] || ![dict exists $groups $index $role]} {
      lappend assignment_problems "line $number: $spare is not a spare"
      continue
    }
    if {[dict exists $used $spare]} {
      lappend assignment_problems "line $number: $spare named again"
      continue
    }
    if {$type ne [dict get $kinds $role]} {
      lappend assignment_problems "line $number: $spare is [dict get $kinds $role], not $type"
    }
    if {$group ne $index} {
      lappend assignment_problems "line $number: $spare is in group $index, not $group"
    }
    dict set used $spare $gate
  }
  if {[dict size $used] == 0 && [llength $assignment_problems] == 0} {
    lappend assignment_problems "no spare named"
  }
}

# spares by type, used and left, and the groups with every spare free
proc print_use {channel} {
  foreach {role kind} $::kinds {
    dict set total $kind 0
    dict set taken $kind 0
  }
  set full {}
  set partial {}
  dict for {index members} $::groups {
    set free 1
    dict for {role inst} $members {
      set kind [dict get $::kinds $role]
      dict incr total $kind
      if {[dict exists $::used [$inst getName]]} {
        dict incr taken $kind
        set free 0
      }
    }
    if {$free && [dict size $members] == [llength $::roles] / 2} {
      lappend full $index
    } else {
      lappend partial $index
    }
  }
  puts $channel [format "  %-6s %6s %6s %6s" type total used left]
  dict for {kind count} $total {
    puts $channel [format "  %-6s %6d %6d %6d" $kind $count [dict get $taken $kind] [expr {$count - [dict get $taken $kind]}]]
  }
  puts $channel "  groups with a full set: [llength $full] of [dict size $::groups] (not full: [expr {[llength $partial] ? [join $partial {, }] : "none"}])"
}

# each group's box centre, in database units, and its area
set centres {}
set total_area 0.0
dict for {index members} $groups {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  set area 0.0
  dict for {role inst} $members {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  dict set centre $index [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]]
  lappend centres [dict get $centre $index]
  dict set group_area $index $area
  set total_area [expr {$total_area + $area}]
}

# units as the unit slack report names them
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^g_lane\[(\d)\]\.u_lane\.} $name -> lane]} { return "lane$lane" }
  if {[regexp {^g_lane\[(\d)\]\.u_acc\.} $name -> lane]} { return "bank$lane" }
  if {[regexp {^g_lane\[(\d)\]\.u_hist\.} $name -> lane]} { return "history$lane" }
  foreach {prefix unit} {u_est. estimator u_state. state u_chan. channels u_cfg. packet u_rst. reset} {
    if {[string first $prefix $name] == 0} { return $unit }
  }
  return "other"
}

proc pin_nets {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
  }
  return [join $pins " "]
}

# groups within reach of a point
proc groups_near {x y} {
  set count 0
  foreach point $::centres {
    lassign $point cx cy
    if {hypot($cx - $x, $cy - $y) <= $::reach} {
      incr count
    }
  }
  return $count
}

if {$report_path ne ""} {
  set channel [open $report_path w]
  puts $channel "spare cells of [file tail $::env(CHECK_DEF)]: [dict size $groups] groups, [format %.2f $total_area] um2"
  puts $channel ""
  puts $channel [format "%-16s %5s %-20s %9s %9s %-6s %-6s %s" instance group master "x um" "y um" orient status "pin nets"]
  dict for {index members} $groups {
    foreach {role master} $roles {
      if {![dict exists $members $role]} {
        puts $channel [format "%-16s %5s %s" spare_${index}_$role $index missing]
        continue
      }
      set inst [dict get $members $role]
      lassign [$inst getLocation] x y
      puts $channel [format "%-16s %5s %-20s %9.3f %9.3f %-6s %-6s %s" [$inst getName] $index [[$inst getMaster] getName] \
        [um $x] [um $y] [$inst getOrient] [string map {FIRM FIXED} [$inst getPlacementStatus]] [pin_nets $inst]]
    }
  }

  puts $channel ""
  puts $channel [format "%5s %9s %9s %9s" group "x um" "y um" "area um2"]
  dict for {index point} $centre {
    puts $channel [format "%5s %9.3f %9.3f %9.3f" $index [um [lindex $point 0]] [um [lindex $point 1]] [dict get $group_area $index]]
  }

  if {$assignment_path ne ""} {
    if {[llength $assignment_problems]} {
      close $channel
      check_abort "[file tail $assignment_path]: [join [lrange $assignment_problems 0 3] {; }]"
    }
    puts $channel ""
    puts $channel "spares in use ([file tail $assignment_path])"
    puts $channel [format "%-16s %-16s %s" instance gate "pin nets"]
    dict for {name gate} $used {
      puts $channel [format "%-16s %-16s %s" $name $gate [pin_nets [$block findInst $name]]]
    }
    puts $channel ""
    print_use $channel
  }

  # groups within reach of every cell of each unit
  set order {lane0 lane1 lane2 lane3 bank0 bank1 bank2 bank3 history0 history1 history2 history3
    estimator state channels packet reset other}
  foreach unit $order {
    set cells($unit) 0
    set sum($unit) 0
    set least($unit) ""
    set short($unit) 0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical_only [$master getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set unit [unit_of [$inst getName]]
    set box [$inst getBBox]
    set near [groups_near [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    incr cells($unit)
    incr sum($unit) $near
    if {$least($unit) eq "" || $near < [lindex $least($unit) 0]} {
      set least($unit) [list $near [$inst getName]]
    }
    if {$near < $least_groups} {
      incr short($unit)
    }
  }
  set heading "groups within [format %.0f [um $reach]] um of a cell's centre, by unit"
  puts $channel ""
  puts $channel $heading
  puts $channel [format "%-10s %7s %6s %6s %10s  %s" unit cells least mean "under $least_groups" "cell with the least"]
  puts $heading
  puts [format "%-10s %7s %6s %6s %10s" unit cells least mean "under $least_groups"]
  foreach unit $order {
    if {$cells($unit) == 0} {
      continue
    }
    set mean [format %.1f [expr {double($sum($unit)) / $cells($unit)}]]
    lassign $least($unit) fewest cell
    puts $channel [format "%-10s %7d %6d %6s %10d  %s" $unit $cells($unit) $fewest $mean $short($unit) $cell]
    puts [format "%-10s %7d %6d %6s %10d" $unit $cells($unit) $fewest $mean $short($unit)]
  }
  puts $channel ""
  puts $channel "other: cells whose names carry no unit (numbered logic, repair buffers, the clock tree)"
  puts $channel "a group holds [llength $flop_roles] scan flip-flops, [llength $gate_roles] gates and [llength $tie_roles] tie cells"
  close $channel
  puts "spares report: [dict size $groups] groups, [format %.2f $total_area] um2, written to $report_path"
  exit 0
}

# group count
set expected [expr {[info exists ::env(SPARE_GROUPS)] ? $::env(SPARE_GROUPS) : ""}]
check "spare groups" [expr {[string is integer -strict $expected] && [dict size $groups] == $expected}] \
  "[dict size $groups] groups ([expr {$expected eq "" ? "SPARE_GROUPS is not set" : "$expected planned"}])"

# group contents
set content_problems {}
foreach name $strays {
  lappend content_problems "$name has no role"
}
dict for {index members} $groups {
  foreach {role master} $roles {
    if {![dict exists $members $role]} {
      lappend content_problems "spare_${index}_$role missing"
      continue
    }
    set inst [dict get $members $role]
    set found [[$inst getMaster] getName]
    if {$found ne "${master}_ASAP7_75t_R"} {
      lappend content_problems "spare_${index}_$role is $found"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend content_problems "spare_${index}_$role is [$inst getPlacementStatus]"
    }
  }
}
check "group contents" [expr {[llength $content_problems] == 0}] \
  [expr {[llength $content_problems] ? "[llength $content_problems] wrong: [join [lrange $content_problems 0 5] {; }]" : "[dict size $groups] groups of [expr {[llength $roles] / 2}] RVT cells, every one fixed"}]

# standard-cell area from the rows, less the macros grown by their halos
set halo_x [flow_setting MACRO_ROWS_HALO_X]
set halo_y [flow_setting MACRO_ROWS_HALO_Y]
if {![string is double -strict $halo_x] || ![string is double -strict $halo_y]} {
  check_abort "no MACRO_ROWS_HALO_X and MACRO_ROWS_HALO_Y in $::env(FLOW_SETTINGS)"
}
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
      [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {[$box yMax] + round($halo_y * $dbu)}]]
  }
}

proc subtract {intervals lo hi} {
  set result {}
  foreach interval $intervals {
    lassign $interval a b
    if {$hi <= $a || $lo >= $b} {
      lappend result $interval
      continue
    }
    if {$lo > $a} {
      lappend result [list $a $lo]
    }
    if {$hi < $b} {
      lappend result [list $hi $b]
    }
  }
  return $result
}

proc intersect {first second} {
  set result {}
  foreach one $first {
    foreach other $second {
      set lo [expr {max([lindex $one 0], [lindex $other 0])}]
      set hi [expr {min([lindex $one 1], [lindex $other 1])}]
      if {$hi > $lo} {
        lappend result [list $lo $hi]
      }
    }
  }
  return $result
}

foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [list [$box yMin] [$box yMax]] [list [$box xMin] [$box xMax]]
}
set bands {}
dict for {span intervals} $row_spans {
  lassign $span y0 y1
  set merged {}
  foreach interval [lsort -integer -index 0 $intervals] {
    if {[llength $merged] && [lindex $merged end 1] >= [lindex $interval 0]} {
      lset merged end 1 [expr {max([lindex $merged end 1], [lindex $interval 1])}]
    } else {
      lappend merged $interval
    }
  }
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$ky1 > $y0 && $ky0 < $y1} {
      set merged [subtract $merged $kx0 $kx1]
    }
  }
  lappend bands [list $y0 $y1 $merged]
}
set bands [lsort -integer -index 0 $bands]

# spares inside the area
set outside {}
dict for {index members} $groups {
  dict for {role inst} $members {
    set box [$inst getBBox]
    set reached [$box yMin]
    foreach band $bands {
      lassign $band y0 y1 intervals
      if {$y1 <= [$box yMin] || $y0 >= [$box yMax] || $y0 > $reached} {
        continue
      }
      foreach interval $intervals {
        lassign $interval a b
        if {[$box xMin] >= $a && [$box xMax] <= $b} {
          set reached $y1
          break
        }
      }
    }
    if {$reached < [$box yMax]} {
      lappend outside [$inst getName]
    }
  }
}
check "inside the rows" [expr {[llength $outside] == 0}] \
  [expr {[llength $outside] ? "off the rows or within [format %.1f $halo_x] um of a macro: [join [lrange $outside 0 3] {, }][expr {[llength $outside] > 4 ? " and [expr {[llength $outside] - 4}] more" : ""}]" : "every spare on the rows and clear of the macro halos"}]

# window rule
# windows are tried where an edge meets a group centre or a row band edge and
# halfway between such places, since the count and the fit change only there
proc candidates {events lo hi} {
  set points [list $lo $hi]
  foreach value $events {
    if {$value > $lo && $value < $hi} {
      lappend points $value
    }
  }
  set points [lsort -real -unique $points]
  set result $points
  for {set i 1} {$i < [llength $points]} {incr i} {
    lappend result [expr {([lindex $points [expr {$i - 1}]] + [lindex $points $i]) / 2.0}]
  }
  return $result
}

set y_events {}
foreach band $bands {
  lassign $band y0 y1
  lappend y_events $y0 $y1 [expr {$y0 - $window}] [expr {$y1 - $window}]
}
foreach point $centres {
  lappend y_events [lindex $point 1] [expr {[lindex $point 1] - $window}]
}
set area_y0 [lindex $bands 0 0]
set area_y1 [lindex $bands end 1]
set fewest ""
set windows 0
foreach y [candidates $y_events $area_y0 [expr {$area_y1 - $window}]] {
  set top [expr {$y + $window}]
  set fits ""
  set reached $y
  foreach band $bands {
    lassign $band y0 y1 intervals
    if {$y1 <= $y || $y0 >= $top} {
      continue
    }
    if {$y0 > $reached} {
      break
    }
    set fits [expr {$reached == $y ? $intervals : [intersect $fits $intervals]}]
    set reached $y1
    if {$fits eq ""} {
      break
    }
  }
  if {$reached < $top || $fits eq ""} {
    continue
  }
  set inside {}
  foreach point $centres {
    lassign $point cx cy
    if {$cy >= $y && $cy <= $top} {
      lappend inside $cx
    }
  }
  set x_events {}
  foreach cx $inside {
    lappend x_events $cx [expr {$cx - $window}]
  }
  foreach interval $fits {
    lassign $interval a b
    if {$b - $a < $window} {
      continue
    }
    foreach x [candidates $x_events $a [expr {$b - $window}]] {
      set right [expr {$x + $window}]
      set count 0
      foreach cx $inside {
        if {$cx >= $x && $cx <= $right} {
          incr count
        }
      }
      incr windows
      if {$fewest eq "" || $count < [lindex $fewest 0]} {
        set fewest [list $count $x $y]
      }
    }
  }
}
if {$fewest eq ""} {
  check "window rule" 0 "no [format %.0f [um $window]] um window fits in the standard-cell area"
} else {
  lassign $fewest count x y
  check "window rule" [expr {$count >= $least_groups}] \
    [format "least %d groups in a %.0f um window, at (%.2f, %.2f) um, over %d windows (at least %d)" \
      $count [um $window] [um $x] [um $y] $windows $least_groups]
}

# tie nets
set tie_problems {}
set tied 0
set tie_load_problems {}
set logic_ties {}
set left_out 0
dict for {index members} $groups {
  foreach role [concat $gate_roles $flop_roles] {
    if {![dict exists $members $role]} {
      continue
    }
    set inst [dict get $members $role]
    if {[dict exists $used [$inst getName]]} {
      incr left_out
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {$role in $flop_roles} {
        if {$pin ne "D"} {
          continue
        }
        set allowed [list spare_${index}_low]
      } else {
        set allowed [list spare_${index}_high spare_${index}_low]
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni $allowed} {
        lappend tie_problems "[$inst getName]/$pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
      } else {
        incr tied
      }
    }
  }
  foreach {level pin} {high H low L} {
    set net [$block findNet spare_${index}_$level]
    if {$net eq "NULL"} {
      lappend tie_load_problems "no net spare_${index}_$level"
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend tie_load_problems "spare_${index}_$level reaches a port"
    }
    set driven 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin_name [[$iterm getMTerm] getName]
      if {[$inst getName] eq "spare_${index}_tie_$level" && $pin_name eq $pin} {
        set driven 1
        continue
      }
      if {[dict exists $used spare_${index}_tie_$level] && ![string match spare_* [$inst getName]] && [$iterm isInputSignal]} {
        dict set logic_ties spare_${index}_tie_$level 1
        continue
      }
      if {![regexp {^spare_(\d\d)_(\w+)$} [$inst getName] -> load_index load_role] || $load_index ne $index
          || $load_role in $tie_roles || ![$iterm isInputSignal] || ($load_role in $flop_roles && $pin_name ne "D")} {
        lappend tie_load_problems "spare_${index}_$level loads [$inst getName]/$pin_name"
      }
    }
    if {!$driven} {
      lappend tie_load_problems "spare_${index}_$level not driven by its tie cell"
    }
  }
}
check "tied inputs" [expr {[llength $tie_problems] == 0}] \
  [expr {[llength $tie_problems] ? "[llength $tie_problems] wrong: [join [lrange $tie_problems 0 3] {; }]" : "$tied gate inputs and flip-flop D pins on their own group's tie nets[expr {$left_out ? ", $left_out spares in use left out" : ""}]"}]
set tie_logic [dict size $logic_ties]
check "tie loads" [expr {[llength $tie_load_problems] == 0}] \
  [expr {[llength $tie_load_problems] ? "[llength $tie_load_problems] wrong: [join [lrange $tie_load_problems 0 3] {; }]" : "[expr {2 * [dict size $groups]}] tie nets load their own group's spare inputs alone[expr {$tie_logic ? " besides logic on $tie_logic of them, whose tie cells are in use" : ""}]"}]

# open outputs
set loaded {}
set open_count 0
dict for {index members} $groups {
  foreach role $gate_roles {
    if {![dict exists $members $role]} {
      continue
    }
    set inst [dict get $members $role]
    if {[dict exists $used [$inst getName]]} {
      continue
    }
    set out [output_iterm $inst]
    set net [expr {$out eq "NULL" ? "NULL" : [$out getNet]}]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      lappend loaded "[$inst getName] drives [$net getName]"
    } else {
      incr open_count
    }
  }
}
check "open outputs" [expr {[llength $loaded] == 0}] \
  [expr {[llength $loaded] ? "loaded: [join [lrange $loaded 0 3] {; }][expr {[llength $loaded] > 4 ? " and [expr {[llength $loaded] - 4}] more" : ""}]" : "$open_count spare gate outputs drive nothing"}]

# scan chains: flip-flops reached from each scan input through buffers and inverters
proc scan_loads {net} {
  set reached {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend reached [list flop $inst]
    } elseif {[is_repeater $master] || ([string match scan_out_gate_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A")} {
      set out [output_iterm $inst]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend reached {*}[scan_loads [$out getNet]]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend reached [list port $bterm]
    }
  }
  return $reached
}

set chain_count 0
for {set k 0} {[$block findBTerm "scan_in\[$k\]"] ne "NULL"} {incr k} {
  incr chain_count
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set members {}
  set end "an open scan input"
  while {$net ne "NULL"} {
    set reached [scan_loads $net]
    if {[llength $reached] != 1} {
      set end "[llength $reached] scan loads"
      break
    }
    lassign [lindex $reached 0] kind object
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    if {[info exists chain_of($object)]} {
      set end "a loop"
      break
    }
    set chain_of($object) $k
    lappend members $object
    set out [output_iterm $object]
    set net [expr {$out eq "NULL" ? "NULL" : [$out getNet]}]
    set end "an open output"
  }
  set chain_end($k) [expr {$end eq "scan_out\[$k\]" ? "" : $end}]
}
set chain_problems {}
set chained 0
dict for {index members} $groups {
  foreach role $flop_roles {
    if {![dict exists $members $role]} {
      continue
    }
    set inst [dict get $members $role]
    if {![info exists chain_of($inst)]} {
      lappend chain_problems "[$inst getName] in no chain"
    } elseif {$chain_end($chain_of($inst)) ne ""} {
      lappend chain_problems "[$inst getName] in chain $chain_of($inst), which ends at $chain_end($chain_of($inst))"
    } else {
      incr chained
    }
  }
}
check "spare scan chains" [expr {$chain_count > 0 && [llength $chain_problems] == 0}] \
  [expr {[llength $chain_problems] ? "[llength $chain_problems] wrong: [join [lrange $chain_problems 0 3] {; }]" : "$chained spare flip-flops in chains that run from scan_in to scan_out ($chain_count chains)"}]

# port that a net reaches back through buffers and inverters, the inversions on
# the way, the first stage and the first cell that is neither
proc trace_back {net} {
  set inversions 0
  set first ""
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list "" $inversions $first "an open net"]
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [list [[lindex $bterms 0] getName] $inversions $first ""]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return [list "" $inversions $first "undriven net [$net getName]"]
    }
    set master [$driver getMaster]
    if {![is_repeater $master]} {
      return [list "" $inversions $first "[$driver getName] ([$master getName])"]
    }
    if {$first eq ""} {
      set first $driver
    }
    incr inversions [is_inverter [$master getName]]
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return [list "" $inversions $first "more than 64 stages"]
}

# scan enable and clock
set enable_problems {}
set clock_problems {}
set leaves {}
set flop_count 0
dict for {index members} $groups {
  foreach role $flop_roles {
    if {![dict exists $members $role]} {
      continue
    }
    set inst [dict get $members $role]
    incr flop_count
    lassign [trace_back [[$inst findITerm SE] getNet]] port inversions first blocker
    if {$port ne "scan_en" || $inversions % 2} {
      lappend enable_problems "[$inst getName] SE from [expr {$blocker ne "" ? $blocker : "$port with $inversions inversions"}]"
    }
    lassign [trace_back [[$inst findITerm CLK] getNet]] port inversions first blocker
    if {$port ne "clk" || $inversions % 2} {
      lappend clock_problems "[$inst getName] CLK from [expr {$blocker ne "" ? $blocker : "$port with $inversions inversions"}]"
    } elseif {$first eq "" || ![string match BUF* [[$first getMaster] getName]]} {
      lappend clock_problems "[$inst getName] CLK not on a clock buffer"
    } else {
      dict incr leaves [$first getName]
    }
  }
}
check "spare scan enable" [expr {$flop_count > 0 && [llength $enable_problems] == 0}] \
  [expr {[llength $enable_problems] ? "[llength $enable_problems] wrong: [join [lrange $enable_problems 0 3] {; }]" : "$flop_count spare SE pins driven from scan_en through buffers"}]
check "spare clock" [expr {$flop_count > 0 && [llength $clock_problems] == 0}] \
  [expr {[llength $clock_problems] ? "[llength $clock_problems] wrong: [join [lrange $clock_problems 0 3] {; }]" : "$flop_count spare CLK pins on leaf buffers that clk reaches through buffers alone ([dict size $leaves] leaves)"}]

proc is_tie_net {net} {
  return [regexp {^spare_\d\d_(high|low)$} [$net getName]]
}

proc is_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  return 0
}

# input pins and output ports on a net, past buffers and inverters when
# through is set, other than the pins of skipped instances and the scan path
proc net_loads {net skipped through} {
  set count 0
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [$inst getName] in $skipped} {
        continue
      }
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {$through && [string match SDF* [$master getName]] && $pin eq "SI"} {
        continue
      }
      if {$through && ([is_repeater $master] || ([string match scan_out_gate_* [$inst getName]] && $pin eq "A"))} {
        set out [output_iterm $inst]
        if {$out ne "NULL" && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
        continue
      }
      incr count
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] ne "INPUT" && !($through && [string match scan_out* [$bterm getName]])} {
        incr count
      }
    }
  }
  return $count
}

# spares in use: a gate drives a loaded net and has at most one input on a
# tie net, its own group's; a flip-flop takes D from logic and drives logic
# past its chain; a tie cell drives logic outside its group
if {$assignment_path ne ""} {
  check "spare assignment" [expr {[llength $assignment_problems] == 0}] \
    [expr {[llength $assignment_problems] ? "[llength $assignment_problems] wrong in [file tail $assignment_path]: [join [lrange $assignment_problems 0 3] {; }]" \
      : "[dict size $used] rows of [file tail $assignment_path], each a spare of its type and group"}]

  set use_problems {}
  dict for {name gate} $used {
    regexp {^spare_(\d\d)_(\w+)$} $name -> index role
    set inst [dict get $groups $index $role]
    set out [output_iterm $inst]
    set out_net [expr {$out eq "NULL" ? "NULL" : [$out getNet]}]
    if {$role in $tie_roles} {
      set group_names [lmap {member cell} [dict get $groups $index] {$cell getName}]
      if {$out_net eq "NULL" || [net_loads $out_net $group_names 0] == 0} {
        lappend use_problems "$name ($gate) drives nothing outside group $index"
      }
      continue
    }
    if {$role in $flop_roles} {
      set net [[$inst findITerm D] getNet]
      if {$net eq "NULL"} {
        lappend use_problems "$name ($gate) D open"
      } elseif {[is_tie_net $net]} {
        lappend use_problems "$name ($gate) D on [$net getName], a tie net"
      } elseif {![is_driven $net]} {
        lappend use_problems "$name ($gate) D on [$net getName], which nothing drives"
      }
      if {$out_net eq "NULL" || [net_loads $out_net {} 1] == 0} {
        lappend use_problems "$name ($gate) QN drives nothing past its chain"
      }
      continue
    }
    if {$out_net eq "NULL" || [net_loads $out_net [list $name] 0] == 0} {
      lappend use_problems "$name ($gate) output drives nothing"
    }
    set tied_pins {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend use_problems "$name ($gate) $pin open"
      } elseif {[is_tie_net $net]} {
        lappend tied_pins $pin
        if {![string match spare_${index}_* [$net getName]]} {
          lappend use_problems "$name ($gate) $pin on [$net getName], another group's tie net"
        }
      } elseif {![is_driven $net]} {
        lappend use_problems "$name ($gate) $pin on [$net getName], which nothing drives"
      }
    }
    if {[llength $tied_pins] > 1} {
      lappend use_problems "$name ($gate) [join $tied_pins {, }] on tie nets"
    }
  }
  set counts {}
  dict for {name gate} $used {
    regexp {^spare_\d\d_(\w+)$} $name -> role
    dict incr counts [expr {$role in $flop_roles ? "flip-flop" : ($role in $tie_roles ? "tie cell" : "gate")}]
  }
  set figure [join [lmap {kind count} $counts {string cat "$count $kind[expr {$count == 1 ? "" : "s"}]"}] {, }]
  if {[dict size $used] == 0} {
    lappend use_problems "no spare named"
  }
  check "spares in use" [expr {[llength $use_problems] == 0}] \
    [expr {[llength $use_problems] ? "[llength $use_problems] wrong: [join [lrange $use_problems 0 3] {; }][expr {[llength $use_problems] > 4 ? " and [expr {[llength $use_problems] - 4}] more" : ""}]" \
      : "$figure in use, no gate with more than one input on a tie net or any on another group's"}]
  print_use stdout
}

set areas [lsort -real [dict values $group_area]]
puts [format "  spare area %.2f um2, %.2f to %.2f um2 a group" $total_area [lindex $areas 0] [lindex $areas end]]
check_finish [format "%d groups, %.2f um2, %s" [dict size $groups] $total_area [file tail $::env(CHECK_DEF)]]
