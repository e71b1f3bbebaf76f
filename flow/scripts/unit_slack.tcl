# setup slack at SS by unit of the endpoint, on a placed or routed DEF:
# placement parasitics estimated from the platform's wire RC, or the SPEF
# that UNIT_SPEF names; ideal clocks before the clock tree, propagated after
# it (UNIT_PROPAGATED=1). Each unit gets its endpoint count, failing
# endpoints, worst and total negative slack, and the start and end of its
# worst path; UNIT_PATHS writes each unit's worst path in full.
source [file join [file dirname [info script]] .. .. checks common.tcl]

suppress_message STA 1212
read_corner_libs SS
read_layout [need_env UNIT_DEF]
if {[info exists ::env(UNIT_SPEF)] && $::env(UNIT_SPEF) ne ""} {
  read_spef [need_file $::env(UNIT_SPEF)]
  set parasitics "extracted ($::env(UNIT_SPEF))"
} else {
  source [need_file [need_env FLOW_HOME]/platforms/asap7/setRC.tcl]
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set propagated [expr {[info exists ::env(UNIT_PROPAGATED)] && $::env(UNIT_PROPAGATED) eq "1"}]
if {$propagated} {
  set ::clock_tree_built 1
}
read_sdc [need_file [need_env UNIT_SDC]]
if {$propagated} {
  set_propagated_clock [all_clocks]
}

proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {^g_lane\[(\d)\]\.u_lane\.} $name -> lane]} { return "lane$lane" }
  if {[regexp {^g_lane\[(\d)\]\.u_acc\.} $name -> lane]} { return "bank$lane" }
  if {[regexp {^g_lane\[(\d)\]\.u_hist\.} $name -> lane]} { return "history$lane" }
  foreach {prefix unit} {u_est. estimator u_state. state u_chan. channels u_cfg. packet u_rst. reset} {
    if {[string first $prefix $name] == 0} { return $unit }
  }
  if {[string first / $name] < 0} { return "ports" }
  return "other"
}

# every endpoint's worst slack, in ps
with_output_to_variable report {
  report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 1
}
set units [dict create]
set parsed 0
foreach line [split $report "\n"] {
  if {[regexp {^(\S+)\s+(?:\(\S+\)\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*(?:\((?:MET|VIOLATED)\))?\s*$} $line -> pin required arrival slack]} {
    incr parsed
    set unit [unit_of $pin]
    dict lappend units $unit [list $slack $pin]
  }
}
if {$parsed == 0} {
  error "unit slack: no endpoint line parsed from report_checks -format end"
}

set order {lane0 lane1 lane2 lane3 bank0 bank1 bank2 bank3 history0 history1 history2 history3
  estimator state channels packet reset ports other}
puts "unit slack: setup at SS, parasitics $parasitics, clocks [expr {$propagated ? {propagated} : {ideal}}], $parsed endpoints"
puts [format "%-10s %9s %8s %9s %10s  %s" unit endpoints failing "worst ps" "total ps" "worst path"]
set paths {}
foreach unit $order {
  if {![dict exists $units $unit]} {
    continue
  }
  set entries [lsort -real -index 0 [dict get $units $unit]]
  set failing 0
  set total 0.0
  foreach entry $entries {
    set slack [lindex $entry 0]
    if {$slack < 0} {
      incr failing
      set total [expr {$total + $slack}]
    }
  }
  lassign [lindex $entries 0] worst pin
  set object [get_pins -quiet $pin]
  if {$object eq ""} {
    set object [get_ports -quiet $pin]
  }
  # the body runs in a scope of its own, so the object goes in by value
  with_output_to_variable path_text [list report_checks -path_delay max -to $object -format short]
  set start "?"
  regexp {Startpoint: (\S+)} $path_text -> start
  lappend paths $unit $pin
  puts [format "%-10s %9d %8d %9.1f %10.1f  %s (%s) -> %s" $unit [llength $entries] $failing $worst $total \
    $start [unit_of $start] $pin]
}

if {[info exists ::env(UNIT_PATHS)] && $::env(UNIT_PATHS) ne ""} {
  set channel [open $::env(UNIT_PATHS) w]
  foreach {unit pin} $paths {
    set object [get_pins -quiet $pin]
    if {$object eq ""} {
      set object [get_ports $pin]
    }
    puts $channel "== $unit"
    with_output_to_variable path_text [list report_checks -path_delay max -to $object \
      -format full_clock_expanded -fields {fanout cap slew} -digits 1]
    puts $channel $path_text
  }
  close $channel
}
