set block [ord::get_db_block]

# registers, clock gates and macros keep the hierarchy in their names
proc unit_by_name {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^g_lane\[(\d+)\]\.u_(lane|acc|hist)\.} $name -> lane part]} {
    return [dict get {lane lane acc bank hist history} $part]$lane
  }
  foreach {pattern unit} {
    ^u_est\. estimator
    ^u_state\. state
    ^u_chan\. channels
    ^u_cfg\. packet
    ^u_rst\. reset
    ^clock_trunk_buffer_ trunk
    ^clkbuf_ clock_tree
    ^scan_(in|out)_ scan
  } {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return ""
}

# clock, scan and supply pins join every unit, so they carry no unit
set unit_skip_pins {CLK SE SI clk GCLK}

set unit_of [dict create]
set open_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL} || !([string match CORE* $type] || [$master isBlock])} {
    continue
  }
  set name [unit_by_name [$inst getName]]
  if {$name ne ""} {
    dict set unit_of [$inst getId] $name
  } else {
    lappend open_cells $inst
  }
}

# every other cell takes the unit of the cells that it drives, most of its
# loads first, since a module's logic mostly ends at its own registers; cells
# that reach no register this way take the unit of most of their neighbours.
# Nets above 64 pins (resets, enables, scan enable) are left out.
set loads [dict create]
set neighbours [dict create]
foreach inst $open_cells {
  set id [$inst getId]
  dict set loads $id {}
  dict set neighbours $id {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND} || [[$iterm getMTerm] getName] in $unit_skip_pins} {
      continue
    }
    set members {}
    set sinks {}
    foreach other [$net getITerms] {
      if {[[$other getMTerm] getName] in $unit_skip_pins} {
        continue
      }
      set other_id [[$other getInst] getId]
      if {$other_id != $id} {
        lappend members $other_id
        if {[$other isInputSignal]} {
          lappend sinks $other_id
        }
      }
    }
    if {[llength $members] == 0 || [llength $members] > 64} {
      continue
    }
    foreach other $members {
      dict lappend neighbours $id $other [expr {1.0 / [llength $members]}]
    }
    if {[$iterm isOutputSignal]} {
      foreach other $sinks {
        dict lappend loads $id $other [expr {1.0 / [llength $sinks]}]
      }
    }
  }
}

proc take_units {open_ids links} {
  upvar unit_of unit_of
  while {[llength $open_ids]} {
    set found [dict create]
    foreach id $open_ids {
      set votes [dict create]
      foreach {other weight} [dict get $links $id] {
        if {[dict exists $unit_of $other]} {
          dict update votes [dict get $unit_of $other] score {
            set score [expr {[info exists score] ? $score + $weight : $weight}]
          }
        }
      }
      if {[dict size $votes]} {
        dict set found $id [lindex [lsort -stride 2 -index 1 -real -decreasing [lsort -stride 2 -index 0 $votes]] 0]
      }
    }
    if {![dict size $found]} {
      break
    }
    set unit_of [dict merge $unit_of $found]
    set still_open {}
    foreach id $open_ids {
      if {![dict exists $found $id]} {
        lappend still_open $id
      }
    }
    set open_ids $still_open
  }
  return $open_ids
}

set open_ids [take_units [lmap inst $open_cells {$inst getId}] $loads]
set by_loads [expr {[llength $open_cells] - [llength $open_ids]}]
set open_ids [take_units $open_ids $neighbours]
puts "units: [dict size $unit_of] cells by unit, $by_loads of them by their loads, [llength $open_ids] without a unit"
