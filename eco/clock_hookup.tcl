read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
set most_sinks $::env(ECO_LEAF_NEW_SINKS)
set most_fanout $::env(ECO_LEAF_FANOUT)

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc is_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

# a leaf is free when its input reaches the clock port through buffers and
# inverters alone, with no clock gate on the way
proc reaches_port {inst port} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {[lsearch -exact [$net getBTerms] $port] >= 0} {
      return 1
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
}

# free leaves with their sinks' centre and extent
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks {}
  set fanout 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr fanout
      if {[is_flop [$iterm getInst]]} {
        lappend sinks [centre [$iterm getInst]]
      }
    }
  }
  if {[llength $sinks] == 0 || ![reaches_port $inst $clock_port]} {
    continue
  }
  set xs [lmap point $sinks {lindex $point 0}]
  set ys [lmap point $sinks {lindex $point 1}]
  dict set leaves [$inst getName] [dict create net $net fanout $fanout room [expr {min($most_sinks, $most_fanout - $fanout)}] \
    x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] \
    box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]]
}
puts "clock hookup: [dict size $leaves] free leaves"

# the new flip-flops are the ones without a clock
set flops {}
foreach inst [$block getInsts] {
  if {[is_flop $inst] && [[$inst findITerm CLK] getNet] eq "NULL"} {
    lappend flops $inst
  }
}

# nearest pairs first, each leaf up to its room
set pairs {}
foreach flop $flops {
  lassign [centre $flop] x y
  dict for {name leaf} $leaves {
    lappend pairs [list [expr {abs($x - [dict get $leaf x]) + abs($y - [dict get $leaf y])}] $flop $name]
  }
}
set assigned [dict create]
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair distance flop name
  if {[dict exists $assigned $flop] || [dict get $leaves $name room] <= 0} {
    continue
  }
  dict set assigned $flop $name
  dict set leaves $name room [expr {[dict get $leaves $name room] - 1}]
}
if {[dict size $assigned] != [llength $flops]} {
  error "clock hookup: [expr {[llength $flops] - [dict size $assigned]}] flip-flops found no leaf with room"
}

# each flip-flop moves into its leaf's extent, at the point nearest its logic
set unit [$block getDbUnitsPerMicron]
set report [open $::env(ECO_CLOCK_REPORT) w]
puts $report "flip-flop\tleaf\tleaf fanout before\tmoved um"
foreach flop $flops {
  set name [dict get $assigned $flop]
  set leaf [dict get $leaves $name]
  lassign [dict get $leaf box] x_low y_low x_high y_high
  lassign [$flop getLocation] x y
  set new_x [expr {min(max($x, $x_low), $x_high)}]
  set new_y [expr {min(max($y, $y_low), $y_high)}]
  $flop setLocation $new_x $new_y
  [$flop findITerm CLK] connect [dict get $leaf net]
  puts $report [join [list [$flop getName] $name [dict get $leaf fanout] \
    [format %.1f [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($unit)}]]] "\t"]
}
close $report
set used [lsort -unique [dict values $assigned]]
puts "clock hookup: [llength $flops] flip-flops on [llength $used] leaves"
write_db $::env(ECO_ODB)
