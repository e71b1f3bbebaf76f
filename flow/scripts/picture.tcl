foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
source [file join [file dirname [info script]] units.tcl]
set unit [$block getDbUnitsPerMicron]

# highlight group and label of each unit, and the text colour that reads on
# the group's colour, which the viewer fixes
set units {
  lane0 0 L0 black
  lane1 1 L1 black
  lane2 2 L2 black
  lane3 3 L3 black
  bank0 4 B0 white
  bank1 7 B1 white
  bank2 8 B2 black
  bank3 5 B3 white
  history0 12 "" ""
  history1 12 "" ""
  history2 12 "" ""
  history3 12 "" ""
  estimator 9 E white
  state 9 "" ""
  channels 11 C white
  packet 10 "" ""
}

proc centre {box} {
  global unit
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
}

proc mean_point {points} {
  set count [llength $points]
  list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]
}

# a unit's label goes to the mean of its cells in the 12 um square that holds
# most of them, squares stepping by 4 um
proc label_place {insts} {
  set squares [dict create]
  foreach inst $insts {
    lassign [centre [$inst getBBox]] x y
    set column [expr {int($x / 4)}]
    set row [expr {int($y / 4)}]
    for {set i -1} {$i <= 1} {incr i} {
      for {set j -1} {$j <= 1} {incr j} {
        dict lappend squares "[expr {$column + $i}] [expr {$row + $j}]" [list $x $y]
      }
    }
  }
  set best {}
  foreach square [lsort [dict keys $squares]] {
    set points [dict get $squares $square]
    if {[llength $points] > [llength $best]} {
      set best $points
    }
  }
  mean_point $best
}

set labels {}
set members [dict create]
dict for {id name} $unit_of {
  dict lappend members $name [odb::dbInst_getInst $block $id]
}
foreach {name group text colour} $units {
  if {$text ne "" && [dict exists $members $name]} {
    lappend labels [label_place [dict get $members $name]] $text $colour
  }
}

# the macros by name, and the packet stages where their registers are
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^g_lane\[(\d+)\]\.u_hist\.} $name -> lane] && [[$inst getMaster] isBlock]} {
    lappend labels [centre [$inst getBBox]] H$lane black
  } elseif {[string match u_state.* $name] && [[$inst getMaster] isBlock]} {
    lappend labels [centre [$inst getBBox]] S white
  }
}
foreach {pattern text} {u_cfg.stage1_* P1 u_cfg.stage2_* P2 u_cfg.cfg_out_* P3} {
  set points {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend points [centre [$inst getBBox]]
    }
  }
  lappend labels [mean_point $points] $text white
}

# a label that would cover an earlier one moves south
proc covers {x y placed} {
  foreach {other text colour} $placed {
    if {abs([lindex $other 0] - $x) < 10 && abs([lindex $other 1] - $y) < 6} {
      return 1
    }
  }
  return 0
}

set placed {}
foreach {place text colour} $labels {
  lassign $place x y
  while {[covers $x $y $placed]} {
    set y [expr {$y - 6}]
  }
  lappend placed [list $x $y] $text $colour
}
set labels $placed

set clock_pin [centre [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]]
lappend labels [list [expr {[lindex $clock_pin 0] + 4}] [expr {[lindex $clock_pin 1] + 3}]] clk white

# the clock trunk's route as the clock tree stage will build it, since the
# placed layout holds none of its cells yet
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set die [$block getDieArea]
set root_x [expr {max([$pin_box xMin], [$core xMin])}]
set tap_x [expr {([$die xMin] + [$die xMax]) / 2}]
set tap_y [expr {([$die yMin] + [$die yMax]) / 2}]
set trunk [lmap value [list $root_x [$core yMin] $root_x $tap_y $tap_x $tap_y] {expr {double($value) / $unit}}]

proc draw_units {} {
  global block unit_of units labels trunk
  set groups [dict create]
  foreach {name group text colour} $units {
    dict set groups $name $group
  }
  dict for {id name} $unit_of {
    if {[dict exists $groups $name]} {
      gui::highlight_inst [[odb::dbInst_getInst $block $id] getName] [dict get $groups $name]
    }
  }

  # spare cell groups, where a layout has them, each marked at its flip-flops
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      gui::highlight_inst [$inst getName] 6
    }
    if {[string match spare_*_flop0 [$inst getName]]} {
      gui::add_label {*}[centre [$inst getBBox]] + center white 14
    }
  }

  foreach {place text colour} $labels {
    gui::add_label {*}$place $text center $colour 20
  }
  for {set index 0} {$index + 3 < [llength $trunk]} {incr index 2} {
    gui::add_ruler {*}[lrange $trunk $index [expr {$index + 3}]] "clock trunk" "" 0
  }

  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Rulers" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 0.25 $::env(PICTURE_PNG)
}
gui::show draw_units false
