source [file join [file dirname [info script]] .. checks common.tcl]

set corner [need_env COUPLING_CORNER]
set out [need_env COUPLING_OUT]

suppress_message STA 1212
read_corner_libs $corner
read_layout [need_env COUPLING_DEF]
read_spef [need_file [need_env COUPLING_SPEF]]
set ::clock_tree_built 1
read_sdc [need_file [need_env COUPLING_SDC]]
set_propagated_clock [all_clocks]

# clock nets from the root to a net, by walking up through the driving
# buffer, inverter or clock gate
proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return "NULL"
}

proc clock_chain {net} {
  set name [$net getName]
  if {[info exists ::chain($name)]} {
    return $::chain($name)
  }
  set ::chain($name) $name
  set upper {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set input [clock_input [$iterm getInst]]
      if {$input ne "NULL"} {
        set upper [clock_chain [$input getNet]]
      }
    }
  }
  set ::chain($name) [concat $upper [list $name]]
  return $::chain($name)
}

# clock arrival at every register clock pin, late and early, in ps
set channel [open $out.sinks.tsv w]
puts $channel "pin\tlate_ps\tearly_ps\tclock_nets"
set sinks 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    check_abort "register clock pin $name is not in the layout"
  }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    check_abort "no clock arrival at $name"
  }
  puts $channel [format "%s\t%.4f\t%.4f\t%s" $name $late $early [join [clock_chain [$iterm getNet]] " "]]
  incr sinks
}
close $channel
if {$sinks == 0} {
  check_abort "no register clock pins"
}

# the port budgets' reference, the register nearest the mean arrival
set reference [lindex [at_mean_arrival clk] end]
set channel [open $out.timing.tsv w]
puts $channel "item\tvalue"
puts $channel [format "mean_arrival_ps\t%.4f" [mean_clock_arrival clk]]
puts $channel "reference_pin\t[get_full_name $reference]"
puts $channel [format "reference_late_ps\t%.4f" [get_property $reference arrival_max_rise]]
puts $channel [format "reference_early_ps\t%.4f" [get_property $reference arrival_min_rise]]

# one named path, and the worst setup or hold path of the corner
set kind [expr {$corner eq "FF" ? "min" : "max"}]
set from [get_ports [need_env COUPLING_FROM]]
set to [get_pins [need_env COUPLING_TO]]
set ends [find_timing_paths -from $from -to $to -path_delay $kind]
if {[llength $ends] == 0} {
  check_abort "no path from [need_env COUPLING_FROM] to [need_env COUPLING_TO]"
}
set end [lindex $ends 0]
puts $channel "path_start\t[get_full_name [get_property $end startpoint]]"
puts $channel "path_end\t[get_full_name [get_property $end endpoint]]"
puts $channel [format "path_slack_ps\t%.4f" [get_property $end slack]]
set worst [lindex [find_timing_paths -path_delay $kind -group_path_count 1] 0]
puts $channel "worst_start\t[get_full_name [get_property $worst startpoint]]"
puts $channel "worst_end\t[get_full_name [get_property $worst endpoint]]"
puts $channel [format "worst_slack_ps\t%.4f" [get_property $worst slack]]
close $channel

report_checks -from $from -to $to -path_delay $kind -format full_clock_expanded -fields {slew cap} -digits 2 > $out.path.rpt
report_checks -path_delay $kind -group_path_count 1 -format full_clock_expanded -digits 2 > $out.worst.rpt
puts "clock coupling: $sinks sinks at $corner in $out.sinks.tsv"
