source [file join [file dirname [info script]] common.tcl]

# the routed netlist alone, or its Liberty view inside a wrapper with the same ports
if {[info exists ::env(CHECK_LIBERTY)] && $::env(CHECK_LIBERTY) ne ""} {
  read_liberty [need_file $::env(CHECK_LIBERTY)]
}
read_corner_libs [need_env CHECK_CORNER]
if {[info exists ::env(CHECK_NETLIST)] && $::env(CHECK_NETLIST) ne ""} {
  read_verilog [need_file $::env(CHECK_NETLIST)]
  set top osnr_monitor
} else {
  read_verilog [need_file [need_env CHECK_WRAPPER]]
  set top osnr_wrapper
}
if {[catch {link_design $top} message]} {
  check_abort "cannot link $top: $message"
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  if {[catch {read_spef [need_file $::env(CHECK_SPEF)]} message]} {
    check_abort "cannot read $::env(CHECK_SPEF): $message"
  }
}

create_clock -name clk -period [need_env CHECK_PERIOD] [get_ports clk]
set_propagated_clock [all_clocks]
set data_inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay 0 -clock clk $data_inputs
set_output_delay 0 -clock clk [all_outputs]
# the clock edge is ideal at the port, as the views are written; data inputs get the specification's driver
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_load 4 [all_outputs]
# the mode's case analysis, as the SDC view holds it; a model gets its port lines only
if {[catch {read_sdc [need_file [need_env CHECK_CASE_SDC]]} message]} {
  check_abort "cannot read the case analysis: $message"
}

set report_dir [file dirname [need_env CHECK_OUTPUT]]
set report_stem [file rootname [file tail [need_env CHECK_OUTPUT]]]

# worst slack in ps of one port edge, or "none"
proc edge_slack {direction edge port delay} {
  set ends [find_timing_paths -${edge}_${direction} $port -path_delay $delay \
    -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return none
  }
  return [format %.2f [get_property [lindex $ends 0] slack]]
}

proc port_names {ports} {
  set names {}
  foreach port $ports {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

proc number {text} {
  return [regexp {^-?[0-9]+(\.[0-9]+)?$} $text]
}

# a report written to a file of its own and read back line by line
proc report_lines {name command} {
  global report_dir report_stem
  set path [file join $report_dir ${report_stem}_$name.rpt]
  if {[catch {uplevel #0 "$command > [list $path]"} message]} {
    check_abort "$name report failed: $message"
  }
  set channel [open [need_file $path]]
  set lines [split [read $channel] "\n"]
  close $channel
  return $lines
}

# total clock insertion at the registers, min and max for each edge at the port
proc insertion {name} {
  set lines [report_lines $name {report_clock_latency -include_internal_latency -digits 3}]
  set figures {}
  set edge ""
  foreach line $lines {
    if {[regexp {^\s*$|^Clock clk$|^\s*min\s+max$|^-+$} $line]} {
      continue
    }
    if {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
      if {$from ne $to} {
        check_abort "$name: inverted clock branch ($line)"
      }
      set edge $from
      continue
    }
    if {[regexp {^\s*\S+\s+\S+ (source latency|internal clock latency)$} $line]
        || [regexp {^\s*\S+\s+(network latency \S+|skew)$} $line]} {
      continue
    }
    if {$edge ne "" && [regexp {^\s*(\S+)\s+(\S+) latency$} $line -> early late]
        && [number $early] && [number $late]} {
      dict set figures min $edge $early
      dict set figures max $edge $late
      continue
    }
    check_abort "$name: unparsed line '$line'"
  }
  return $figures
}

# worst min pulse width slack at the clock sinks, high and low pulse
proc pulse_width {name} {
  set lines [report_lines $name {report_check_types -min_pulse_width -max_count 1000000 -no_line_splits -digits 3}]
  set figures {}
  foreach line $lines {
    if {[regexp {^\s*$|^\s*Required\s+Actual$|^Pin\s+Width\s+Width\s+Slack$|^-+$} $line]} {
      continue
    }
    if {[regexp {^\S+ \((high|low)\)\s+(\S+)\s+(\S+)\s+(\S+) \((MET|VIOLATED)\)$} $line -> pulse required actual slack]
        && [number $slack]} {
      if {![dict exists $figures $pulse] || $slack < [dict get $figures $pulse]} {
        dict set figures $pulse $slack
      }
      continue
    }
    check_abort "$name: unparsed line '$line'"
  }
  return $figures
}

# the largest period that a cell's own minimum period check asks for
proc period_check {name} {
  set lines [report_lines $name {report_check_types -min_period -verbose -digits 3}]
  set period none
  foreach line $lines {
    if {[regexp {^\s*$|^Pin: \S+$|^-+$|^\s*\S+\s+period$|^\s*\S+\s+slack \((MET|VIOLATED)\)$} $line]} {
      continue
    }
    if {[regexp {^\s*-(\S+)\s+min period$} $line -> required] && [number $required]} {
      set period $required
      continue
    }
    check_abort "$name: unparsed line '$line'"
  }
  return $period
}

proc put_figure {port kind edge figures args} {
  global output
  if {[dict exists $figures {*}$args]} {
    puts $output "$port $kind $edge [format %.2f [dict get $figures {*}$args]]"
  } else {
    puts $output "$port $kind $edge none"
  }
}

set output [open [need_env CHECK_OUTPUT] w]

# setup and hold of every input, each data edge
foreach port [port_names $data_inputs] {
  foreach edge {rise fall} {
    puts $output "$port setup $edge [edge_slack from $edge [get_ports $port] max]"
    puts $output "$port hold $edge [edge_slack from $edge [get_ports $port] min]"
  }
}

# clock to output, late and early, each output edge
foreach port [port_names [all_outputs]] {
  foreach edge {rise fall} {
    puts $output "$port output_late $edge [edge_slack to $edge [get_ports $port] max]"
    puts $output "$port output_early $edge [edge_slack to $edge [get_ports $port] min]"
  }
}

# ports that the case analysis holds constant
foreach port [port_names [concat [all_inputs] [all_outputs]]] {
  set value [sta::pin_sim_logic_value [sta::get_port_pin [get_ports $port]]]
  if {$value eq "0" || $value eq "1"} {
    puts $output "$port constant - $value"
  }
}

# clock pin with an ideal edge
set figures [insertion insertion]
foreach bound {min max} {
  foreach edge {rise fall} {
    put_figure clk insertion_$bound $edge $figures $bound $edge
  }
}
set figures [pulse_width pulse_width]
foreach pulse {high low} {
  put_figure clk pulse_width $pulse $figures $pulse
}

# printed beside the judged pulse width, which keeps reconvergence pessimism removal
set sta_crpr_enabled 0
set figures [pulse_width pulse_width_no_crpr]
set sta_crpr_enabled 1
foreach pulse {high low} {
  put_figure clk pulse_width_no_crpr $pulse $figures $pulse
}

# capacitance of the clock net, pins and wire
set capacitance {}
foreach line [report_lines clock_net {report_net -digits 4 clk}] {
  if {[regexp {^\s*Total capacitance: ([0-9.]+)(?:-([0-9.]+))?$} $line -> low high]} {
    if {$high eq ""} {
      set high $low
    }
    set capacitance [list min $low max $high]
  }
}
if {$capacitance eq ""} {
  check_abort "no total capacitance in the clock net report"
}
foreach bound {min max} {
  puts $output "clk capacitance $bound [format %.4f [dict get $capacitance $bound]]"
}

# the views' minimum period holds the mode's setup uncertainty, so the
# register to register period is found under it too; cell period checks count as well
set_clock_uncertainty -setup [need_env CHECK_SETUP_UNCERTAINTY] [get_clocks clk]
set path_period [sta::find_clk_min_period [lindex [get_clocks clk] 0] 0]
set path_period [sta::format_time $path_period 3]
set cell_period [period_check min_period]
set_clock_uncertainty -setup 0 [get_clocks clk]
if {![number $path_period]} {
  check_abort "unreadable register to register period '$path_period'"
}
set periods {}
if {$path_period > 0} {
  lappend periods $path_period
}
if {$cell_period ne "none"} {
  lappend periods $cell_period
}
if {[llength $periods] == 0} {
  puts $output "clk minimum_period - none"
} else {
  puts $output "clk minimum_period - [format %.2f [tcl::mathfunc::max {*}$periods]]"
}

# clock pin behind the specification's driver, which brings in the pin's load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set figures [insertion driven_insertion]
foreach bound {min max} {
  foreach edge {rise fall} {
    put_figure clk driven_insertion_$bound $edge $figures $bound $edge
  }
}
set figures [pulse_width driven_pulse_width]
foreach pulse {high low} {
  put_figure clk driven_pulse_width $pulse $figures $pulse
}
close $output
