# setup slack at SS of the enable of every clock gate, on the clock tree
# stage's layout with placement parasitics and the built tree. The gate
# checks its enable at its own clock pin, which the tree reaches one gate and
# its leaf buffers ahead of the registers behind it, so each row also gives
# the gate's clock arrival and the mean arrival at its sinks. Gates absent
# from ENABLE_REFERENCE_DEF are the new ones.
source [file join [file dirname [info script]] .. .. checks common.tcl]

suppress_message STA 1212
read_corner_libs SS
set block [read_layout [need_env ENABLE_DEF]]
source [need_file [need_env FLOW_HOME]/platforms/asap7/setRC.tcl]
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc [need_file [need_env ENABLE_SDC]]
set_propagated_clock [all_clocks]
report_worst_slack -max > /dev/null

# gates of the reference layout, by name from its components
set known [dict create]
set reference [expr {[info exists ::env(ENABLE_REFERENCE_DEF)] ? $::env(ENABLE_REFERENCE_DEF) : ""}]
if {$reference ne ""} {
  set channel [open [need_file $reference]]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*-\s+(\S+)\s+(ICG\S*)} $line -> name master]} {
      dict set known [string map {\\ {}} $name] 1
    }
  }
  close $channel
  if {[dict size $known] == 0} {
    check_abort "no clock gate in $reference"
  }
}

proc unit_of {name} {
  if {[regexp {^g_lane\[(\d)\]\.u_lane\.} $name -> lane]} { return "lane$lane" }
  if {[regexp {^g_lane\[(\d)\]\.u_acc\.} $name -> lane]} { return "bank$lane" }
  if {[regexp {^g_lane\[(\d)\]\.u_hist\.} $name -> lane]} { return "history$lane" }
  foreach {prefix unit} {u_est. estimator u_state. state u_chan. channels u_cfg. packet u_rst. reset} {
    if {[string first $prefix $name] == 0} { return $unit }
  }
  return "other"
}

proc rise_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq "" || $vertex eq "NULL" || ![sta::is_clock $pin]} {
    return ""
  }
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {[$path arrival] * 1e12}]
}

# clock pins of the registers and SRAMs that a gate's output reaches through
# buffers and inverters
proc gate_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(SDF|DFF|ASYNC_DFF)} [$master getName]]} {
        lappend sinks $iterm
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

set rows {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set kind [expr {$reference eq "" ? "-" : ([dict exists $known $name] ? "released" : "new")}]
  set enable_pin [get_pins -quiet "[$inst getName]/ENA"]
  set clock_pin [get_pins -quiet "[$inst getName]/CLK"]
  if {[llength $enable_pin] != 1 || [llength $clock_pin] != 1} {
    check_abort "$name has no ENA or CLK pin in the timer"
  }
  set enable_net [get_full_name [get_nets -of_objects $enable_pin]]
  set paths [find_timing_paths -path_delay max -to $enable_pin -group_path_count 1]
  if {[llength $paths] == 0} {
    set slack "unconstrained"
    set from "-"
  } else {
    set path [lindex $paths 0]
    set slack [format %.1f [get_property $path slack]]
    set from [get_full_name [get_property $path startpoint]]
  }
  set gate_clock [rise_arrival $clock_pin]
  set output [[$inst findITerm GCLK] getNet]
  set sink_arrivals {}
  if {$output ne "NULL"} {
    foreach iterm [gate_sinks $output] {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] == 1} {
        set arrival [rise_arrival $pin]
        if {$arrival ne ""} {
          lappend sink_arrivals $arrival
        }
      }
    }
  }
  if {$gate_clock eq "" || [llength $sink_arrivals] == 0} {
    set gate_text "-"
    set sink_text "-"
    set lead "-"
  } else {
    set mean [expr {[tcl::mathop::+ {*}$sink_arrivals] / [llength $sink_arrivals]}]
    set gate_text [format %.1f $gate_clock]
    set sink_text [format %.1f $mean]
    set lead [format %.1f [expr {$mean - $gate_clock}]]
  }
  lappend rows [list $name [unit_of $name] $kind $enable_net $slack $gate_text [llength $sink_arrivals] $sink_text $lead $from]
}
if {[llength $rows] == 0} {
  check_abort "no clock gate in [need_env ENABLE_DEF]"
}

# new gates first, worst first within each kind
proc row_order {left right} {
  set by_kind [string compare [lindex $right 2] [lindex $left 2]]
  if {$by_kind != 0} {
    return $by_kind
  }
  set left_slack [lindex $left 4]
  set right_slack [lindex $right 4]
  if {![string is double $left_slack]} { return -1 }
  if {![string is double $right_slack]} { return 1 }
  return [expr {$left_slack < $right_slack ? -1 : ($left_slack > $right_slack ? 1 : 0)}]
}
set rows [lsort -command row_order $rows]

set out [need_env ENABLE_OUT]
set channel [open $out w]
puts $channel [join {gate unit kind enable slack_ps gate_clock_ps sinks sink_clock_ps lead_ps from} "\t"]
foreach row $rows {
  puts $channel [join $row "\t"]
}
close $channel

# summary by unit and kind
set summary [dict create]
set unconstrained 0
foreach row $rows {
  lassign $row name unit kind enable slack
  if {![string is double $slack]} {
    incr unconstrained
    continue
  }
  set key [list $kind $unit]
  if {![dict exists $summary $key]} {
    dict set summary $key [list 0 $slack $name 0]
  }
  lassign [dict get $summary $key] count worst worst_gate failing
  incr count
  if {$slack < $worst} {
    set worst $slack
    set worst_gate $name
  }
  if {$slack < 0} {
    incr failing
  }
  dict set summary $key [list $count $worst $worst_gate $failing]
}
puts "enable slack: setup at SS at each gate's enable, [file tail $::env(ENABLE_DEF)], placement parasitics, propagated clock"
puts [format "%-9s %-11s %6s %9s %8s  %s" kind unit gates "worst ps" failing "worst gate"]
foreach key [lsort -index 0 -decreasing [lsort -index 1 [dict keys $summary]]] {
  lassign $key kind unit
  lassign [dict get $summary $key] count worst worst_gate failing
  puts [format "%-9s %-11s %6d %9.1f %8d  %s" $kind $unit $count $worst $failing $worst_gate]
}
set failing 0
foreach row $rows {
  set slack [lindex $row 4]
  if {[string is double $slack] && $slack < 0} {
    incr failing
  }
}
puts "enable slack: [llength $rows] gates, $failing below zero, $unconstrained without a timed enable, table in $out"

# an enable that misses its gate's edge, or is not timed at all, fails
if {$failing > 0 || $unconstrained > 0} {
  exit 1
}
