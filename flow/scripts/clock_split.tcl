source [file join [file dirname [info script]] .. .. checks common.tcl]

set report_path [need_env SPLIT_REPORT]
file delete $report_path
set report_channel [open $report_path w]
proc report {line} {
  puts $line
  puts $::report_channel $line
}

# timing as the clock tree check sets it up
suppress_message STA 1212
read_corner_libs SS
set block [read_layout [need_env SPLIT_DEF]]
if {[catch {source [need_file [need_env SPLIT_SDC]]} message]} {
  check_abort "cannot read $::env(SPLIT_SDC): $message"
}
unset_timing_derate
set_propagated_clock [all_clocks]
read_spef [need_file [need_env SPLIT_SPEF]]
report_worst_slack -max > /dev/null
set units [$block getDbUnitsPerMicron]
proc micron {dbu} {
  return [expr {double($dbu) / $::units}]
}

# rising-edge arrival in ps at one pin of a placed cell
proc arrival {inst pin_name} {
  set pins [get_pins -quiet "[$inst getName]/$pin_name"]
  if {[llength $pins] != 1} {
    check_abort "no timing pin [$inst getName]/$pin_name"
  }
  set vertex [lindex [[lindex $pins 0] vertices] 0]
  if {$vertex eq "" || $vertex eq "NULL"} {
    check_abort "no clock arrival at [$inst getName]/$pin_name"
  }
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    check_abort "no clock arrival at [$inst getName]/$pin_name"
  }
  return [expr {[$path arrival] * 1e12}]
}

# routed length of a net by layer, in database units
proc wire_lengths {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    check_abort "[$net getName] is not routed"
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set lengths {}
  set layer ""
  set previous ""
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$step in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
      set previous ""
    } elseif {$step in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
    } elseif {$step in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$previous ne ""} {
        lassign $previous x0 y0
        lassign $point x1 y1
        dict incr lengths $layer [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      }
      set previous $point
    }
  }
  return $lengths
}

proc span {values} {
  if {[llength $values] == 0} {
    check_abort "no values to report"
  }
  return [format "%.1f to %.1f" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# clock pin
set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL"} {
  check_abort "no clk port"
}
set die [$block getDieArea]
foreach bpin [$clock_port getBPins] {
  foreach box [$bpin getBoxes] {
    report [format "clock pin: %s, centre at x %.3f um, lower edge at y %.3f um from the south-west corner" \
      [[$box getTechLayer] getName] [micron [expr {([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]}]] \
      [micron [expr {[$box yMin] - [$die yMin]}]]]
  }
}

# trunk buffers
set trunk_count 0
while {[set buffer [$block findInst clock_trunk_buffer_$trunk_count]] ne "NULL"} {
  set output [[$buffer findITerm Y] getNet]
  set box [$buffer getBBox]
  set route {}
  dict for {layer length} [wire_lengths $output] {
    lappend route [format "%s %.2f" $layer [micron $length]]
  }
  report [format "trunk buffer %d: %s at (%.2f, %.2f) um, output %.1f ps, net %s routed %s um" $trunk_count \
    [[$buffer getMaster] getName] [micron [$box xMin]] [micron [$box yMin]] [arrival $buffer Y] [$output getName] [join $route {, }]]
  set tap_buffer $buffer
  incr trunk_count
}
if {$trunk_count == 0} {
  check_abort "no clock trunk buffers"
}
set tap [arrival $tap_buffer Y]

# every sink, walked back to the clock pin
set class_names {free "flip-flops without a gate" gated "flip-flops behind a gate" sram "SRAM clock pins"}
foreach class [dict keys $class_names] {
  set tree($class) {}
  set leaf($class) {}
  set insertion($class) {}
  set depths($class) {}
}
set gate_sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pin_name clk
  } elseif {[regexp {^(SDF|DFF|ASYNC_DFF)} [$master getName]]} {
    set pin_name CLK
  } else {
    continue
  }
  set sink_name "[$inst getName]/$pin_name"

  set cells {}
  set net [[$inst findITerm $pin_name] getNet]
  while {1} {
    if {$net eq "NULL"} {
      check_abort "$sink_name has no clock net"
    }
    if {[$net getName] eq [[$clock_port getNet] getName]} {
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      check_abort "[$net getName] above $sink_name has no driver"
    }
    set driver_master [[$driver getMaster] getName]
    if {[string match ICG* $driver_master]} {
      set input CLK
    } elseif {[string match BUF* $driver_master]} {
      set input A
    } else {
      check_abort "$driver_master [$driver getName] on the clock path of $sink_name"
    }
    lappend cells $driver
    set net [[$driver findITerm $input] getNet]
  }

  # cells from the sink upward: leaf buffers, the gate, tree buffers, the trunk
  set trunk 0
  set gate ""
  set below_gate 0
  set above_gate 0
  foreach cell $cells {
    if {[string match clock_trunk_buffer_* [$cell getName]]} {
      incr trunk
    } elseif {[string match ICG* [[$cell getMaster] getName]]} {
      if {$gate ne ""} {
        check_abort "$sink_name is behind two clock gates"
      }
      set gate $cell
    } elseif {$trunk > 0} {
      check_abort "[$cell getName] lies above the tap on the path of $sink_name"
    } else {
      set tree_buffers([$cell getName]) [[$cell getMaster] getName]
      if {$gate eq ""} {
        incr below_gate
      } else {
        incr above_gate
      }
    }
  }
  if {$trunk != $trunk_count} {
    check_abort "$sink_name is $trunk trunk buffers from the pin, not $trunk_count"
  }

  if {$gate ne ""} {
    set class gated
    set start [arrival $gate CLK]
    dict lappend depths($class) "$trunk trunk, $above_gate tree, gate, $below_gate leaf" $sink_name
    dict incr gate_sinks [$gate getName]
  } else {
    set class [expr {[$master isBlock] ? "sram" : "free"}]
    set start [arrival [lindex $cells 0] A]
    dict lappend depths($class) "$trunk trunk, $below_gate tree" $sink_name
  }
  set sink_arrival [arrival $inst $pin_name]
  lappend tree($class) [expr {$start - $tap}]
  lappend leaf($class) [expr {$sink_arrival - $start}]
  lappend insertion($class) $sink_arrival
}

# levels
set all_sinks {}
foreach {class name} $class_names {
  if {[llength $insertion($class)] == 0} {
    check_abort "no $name"
  }
  report "$name: [llength $insertion($class)] sinks"
  foreach depth [lsort [dict keys $depths($class)]] {
    report "  cells from the pin: $depth: [llength [dict get $depths($class) $depth]] sinks"
  }
  lappend all_sinks {*}$insertion($class)
}
set gate_sizes {}
foreach count [dict values $gate_sinks] {
  dict incr gate_sizes $count
}
set sizes {}
foreach size [lsort -integer -decreasing [dict keys $gate_sizes]] {
  lappend sizes "[dict get $gate_sizes $size] of $size flip-flops"
}
report "clock gates: [dict size $gate_sinks], [join $sizes {, }]"
if {[array size tree_buffers] == 0} {
  check_abort "no tree buffers below the tap"
}
set masters {}
set slvt 0
foreach {name master} [array get tree_buffers] {
  dict incr masters $master
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
set by_master {}
foreach master [lsort [dict keys $masters]] {
  lappend by_master "$master [dict get $masters $master]"
}
report "tree buffers below the tap: [array size tree_buffers], $slvt SLVT ([join $by_master {, }])"

# insertion split
report [format "trunk, pin to tap: %.1f ps" $tap]
foreach {class name} $class_names {
  report "$name: tree, tap to the last buffer or gate [span $tree($class)] ps;\
    leaf stage [span $leaf($class)] ps; insertion [span $insertion($class)] ps"
}
report [format "insertion, every sink: %s ps, skew %.1f ps" [span $all_sinks] \
  [expr {[tcl::mathfunc::max {*}$all_sinks] - [tcl::mathfunc::min {*}$all_sinks]}]]

# cell and SRAM area of the netlist, each flip-flop at the size of its scan
# twin; the netlist is read as text, because the layout already fills the database
set netlist_path [need_file [need_env SPLIT_NETLIST]]
set channel [open $netlist_path]
set text [read $channel]
close $channel
regsub -all {/\*.*?\*/} $text {} text
regsub -all {//[^\n]*} $text {} text
set db [ord::get_db]
set scan_master [$db findMaster SDFHx1_ASAP7_75t_R]
set square [expr {double($units) * $units}]
set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / $square}]
set instances 0
set area 0.0
set added 0.0
set flops {}
set srams {}
foreach statement [split $text ";"] {
  set statement [string trim $statement]
  if {$statement eq "" || [regexp {^(module|endmodule|input|output|inout|wire|assign)\M} $statement]} {
    continue
  }
  if {![regexp {^(\S+)\s+(\S+)\s*\(} $statement -> cell_name instance_name]} {
    check_abort "unparsed statement in $netlist_path: [string range $statement 0 60]"
  }
  set master [$db findMaster $cell_name]
  if {$master eq "NULL"} {
    check_abort "no layout view of $cell_name ($instance_name)"
  }
  set cell_area [expr {[$master getWidth] * [$master getHeight] / $square}]
  set area [expr {$area + $cell_area}]
  if {[$master isBlock]} {
    dict incr srams $cell_name
  }
  if {[string match DFFHQN* $cell_name]} {
    dict incr flops $cell_name
    set added [expr {$added + $scan_area - $cell_area}]
  }
  incr instances
}
if {$instances == 0 || [dict size $flops] == 0 || [dict size $srams] == 0} {
  check_abort "$netlist_path: $instances instances, [dict size $flops] flip-flop kinds, [dict size $srams] SRAM kinds"
}

proc size {master} {
  return [format "%.3f x %.3f um" [micron [$master getWidth]] [micron [$master getHeight]]]
}
set sram_list {}
set sram_count 0
set sram_area 0.0
dict for {name count} $srams {
  set master [$db findMaster $name]
  set each [expr {[$master getWidth] * [$master getHeight] / $square}]
  lappend sram_list [format "%d x %.2f um2 of %s" $count $each $name]
  incr sram_count $count
  set sram_area [expr {$sram_area + $count * $each}]
}
set flop_list {}
set flop_count 0
dict for {name count} $flops {
  lappend flop_list "$count $name, [size [$db findMaster $name]]"
  incr flop_count $count
}
report [format "netlist %s: %d instances, %d of them SRAMs" [file tail $netlist_path] $instances $sram_count]
report [format "  area as synthesized %.2f um2, of which SRAMs %.2f um2 (%s)" $area $sram_area [join $sram_list {, }]]
report [format "  %d flip-flops (%s) counted as SDFHx1, %s: %+.2f um2" $flop_count [join $flop_list {; }] [size $scan_master] $added]
report [format "  cell and SRAM area %.2f um2" [expr {$area + $added}]]

close $report_channel
