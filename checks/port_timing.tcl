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
set_case_analysis 0 [get_ports scan_en]

# worst slack in ps through one port, or "none"
proc port_slack {direction port delay} {
  if {$direction eq "from"} {
    set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  } else {
    set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  }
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

set output [open [need_env CHECK_OUTPUT] w]
foreach port [port_names $data_inputs] {
  if {$port eq "scan_en"} {
    continue
  }
  puts $output "$port input [port_slack from [get_ports $port] max] [port_slack from [get_ports $port] min]"
}
foreach port [port_names [all_outputs]] {
  puts $output "$port output [port_slack to [get_ports $port] max] [port_slack to [get_ports $port] min]"
}
close $output
