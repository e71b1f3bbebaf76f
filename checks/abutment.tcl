source [file join [file dirname [info script]] common.tcl]

set corner [need_env CHECK_CORNER]
set neighbour_skew 40.0
set instances 4
set packet_pins {cfg_in_valid cfg_in_start cfg_in_end}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend packet_pins "cfg_in_data\[$bit\]"
}

# four copies abutted west to east, each one's packet outputs into the next one's inputs
read_liberty [need_file [need_env CHECK_LIBERTY]]
set array [file join [need_env CHECK_WORK] array_$corner.v]
set out [open $array w]
puts $out "module osnr_array (clk, cfg_in_data, cfg_in_valid, cfg_in_start, cfg_in_end,"
puts $out "  cfg_out_data, cfg_out_valid, cfg_out_start, cfg_out_end);"
puts $out "  input clk;"
puts $out "  input \[31:0\] cfg_in_data;"
puts $out "  input cfg_in_valid, cfg_in_start, cfg_in_end;"
puts $out "  output \[31:0\] cfg_out_data;"
puts $out "  output cfg_out_valid, cfg_out_start, cfg_out_end;"
for {set index 0} {$index <= $instances} {incr index} {
  puts $out "  wire \[31:0\] data_$index;"
  puts $out "  wire valid_$index, start_$index, end_$index;"
}
puts $out "  assign data_0 = cfg_in_data;"
puts $out "  assign valid_0 = cfg_in_valid;"
puts $out "  assign start_0 = cfg_in_start;"
puts $out "  assign end_0 = cfg_in_end;"
for {set index 0} {$index < $instances} {incr index} {
  set next [expr {$index + 1}]
  puts $out "  osnr_monitor u_$index (.clk(clk), .inst_id(4'd$index), .scan_en(1'b0),"
  puts $out "    .cfg_in_data(data_$index), .cfg_in_valid(valid_$index), .cfg_in_start(start_$index), .cfg_in_end(end_$index),"
  puts $out "    .cfg_out_data(data_$next), .cfg_out_valid(valid_$next), .cfg_out_start(start_$next), .cfg_out_end(end_$next));"
}
puts $out "  assign cfg_out_data = data_$instances;"
puts $out "  assign cfg_out_valid = valid_$instances;"
puts $out "  assign cfg_out_start = start_$instances;"
puts $out "  assign cfg_out_end = end_$instances;"
puts $out "endmodule"
close $out
read_verilog $array
if {[catch {link_design osnr_array} message]} {
  check_abort "cannot link the array: $message"
}

# every copy's clock may arrive up to 40 ps after another's, so late launch
# meets early capture for setup and early launch meets late capture for hold
# at the released period, or a grade's (CHECK_PERIOD, in ps)
set period [expr {[info exists ::env(CHECK_PERIOD)] && $::env(CHECK_PERIOD) ne "" ? $::env(CHECK_PERIOD) : 984.615}]
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
for {set index 0} {$index < $instances} {incr index} {
  set_clock_latency -min 0 [get_pins u_$index/clk]
  set_clock_latency -max $neighbour_skew [get_pins u_$index/clk]
}

# the boundaries between neighbours
set unconstrained {}
set worst(max) 1e9
set worst(min) 1e9
set where(max) ""
set where(min) ""
set count 0
for {set index 1} {$index < $instances} {incr index} {
  foreach pin $packet_pins {
    set endpoint [get_pins -quiet u_$index/$pin]
    if {[llength $endpoint] != 1} {
      check_abort "no pin u_$index/$pin in the view"
    }
    foreach delay {max min} {
      set ends [find_timing_paths -to $endpoint -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends] == 0} {
        lappend unconstrained "u_$index/$pin $delay"
        continue
      }
      incr count
      set slack [get_property [lindex $ends 0] slack]
      if {$slack < $worst($delay)} {
        set worst($delay) $slack
        set where($delay) "u_[expr {$index - 1}] to u_$index/$pin"
      }
    }
  }
}

check "timed boundary pins" [expr {[llength $unconstrained] == 0}] \
  "$count of [expr {2 * ($instances - 1) * [llength $packet_pins]}] setup and hold checks found[expr {[llength $unconstrained] ? ", none at [join [lrange $unconstrained 0 3] {, }]" : ""}]"
check "setup across the boundary" [expr {$count > 0 && $worst(max) >= 0}] \
  [format "worst slack %.1f ps, %s (receiver clock 40 ps early, 30 ps uncertainty)" $worst(max) $where(max)]
check "hold across the boundary" [expr {$count > 0 && $worst(min) >= 0}] \
  [format "worst slack %.1f ps, %s (receiver clock 40 ps late, 8 ps uncertainty)" $worst(min) $where(min)]
check_finish [format "%s view at %s ps, setup %.1f ps, hold %.1f ps" $corner $period $worst(max) $worst(min)]
