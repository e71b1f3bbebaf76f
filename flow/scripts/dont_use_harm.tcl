source [file join [file dirname [info script]] .. .. checks common.tcl]

set corner [need_env HARM_CORNER]
set patterns [need_env HARM_PATTERNS]
suppress_message STA 1212
read_corner_libs $corner
set block [read_layout [need_env HARM_DEF]]
read_spef [need_file [need_env HARM_SPEF]]
set ::clock_tree_built 1
read_sdc [need_file [need_env HARM_SDC]]
set_propagated_clock [all_clocks]

proc barred {name} {
  if {[is_physical_only $name]} {
    return 0
  }
  foreach pattern $::patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# limit, value and slack of the worst pin on a net, from the check report
proc net_check {net check} {
  sta::redirect_string_begin
  report_check_types -$check -net $net
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    if {[regexp {^\S+\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> limit value slack]} {
      return [list $limit $value $slack]
    }
  }
  check_abort "no $check figure for net $net"
}

proc lib_output {master_name} {
  set port [lindex [get_lib_pins -quiet */$master_name/Y] 0]
  if {$port eq ""} {
    check_abort "no output Y in the $::corner libraries for $master_name"
  }
  return $port
}

# per master: count, worst slew and load with their limits, worst setup and hold slack
set figures [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![barred $master]} {
    continue
  }
  set pin [get_pins [$inst getName]/Y]
  set net [get_full_name [get_nets -of_objects $pin]]
  lassign [net_check $net max_slew] slew_limit slew slew_slack
  lassign [net_check $net max_capacitance] cap_limit cap cap_slack
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {![dict exists $figures $master]} {
    dict set figures $master [dict create count 0 slew -1 slew_limit 0 cap -1 cap_limit 0 \
      setup inf setup_inst "" hold inf under50 0]
  }
  set entry [dict get $figures $master]
  dict incr entry count
  if {$slew > [dict get $entry slew]} {
    dict set entry slew $slew
    dict set entry slew_limit $slew_limit
  }
  if {$cap > [dict get $entry cap]} {
    dict set entry cap $cap
    dict set entry cap_limit $cap_limit
  }
  if {$setup < [dict get $entry setup]} {
    dict set entry setup $setup
    dict set entry setup_inst [$inst getName]
  }
  if {$hold < [dict get $entry hold]} {
    dict set entry hold $hold
  }
  if {$setup < 50} {
    dict incr entry under50
  }
  dict set figures $master $entry
}
if {[dict size $figures] == 0} {
  check_abort "no cell of $patterns in the layout"
}

# drive as OpenSTA takes it from the tables: output transition over load at the largest load
puts [format "%-24s %6s %8s %8s %18s %16s %10s %10s %6s" master count "R kohm" "x1 kohm" "slew/limit ps" "load/limit fF" "setup ps" "hold ps" "<50ps"]
foreach master [lsort [dict keys $figures]] {
  set entry [dict get $figures $master]
  set drive [get_property [lib_output $master] drive_resistance]
  set twin [regsub {xp[0-9]+} $master x1]
  if {[string match HB1* $master]} {
    set twin [regsub {HB1xp67} $master BUFx2]
  }
  set twin_port [lindex [get_lib_pins -quiet */$twin/Y] 0]
  set twin_drive [expr {$twin_port eq "" ? "-" : [format %.1f [get_property $twin_port drive_resistance]]}]
  puts [format "%-24s %6d %8.1f %8s %18s %16s %10.1f %10.1f %6d" $master [dict get $entry count] $drive $twin_drive \
    [format "%.1f/%.0f" [dict get $entry slew] [dict get $entry slew_limit]] \
    [format "%.2f/%.2f" [dict get $entry cap] [dict get $entry cap_limit]] \
    [dict get $entry setup] [dict get $entry hold] [dict get $entry under50]]
}

# the worst setup path through any of them, against the design's worst
set worst_inst ""
set worst inf
dict for {master entry} $figures {
  if {[dict get $entry setup] < $worst} {
    set worst [dict get $entry setup]
    set worst_inst [dict get $entry setup_inst]
  }
}
puts "worst setup path through $worst_inst:"
report_checks -path_delay max -through [get_pins $worst_inst/Y] -format end
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
