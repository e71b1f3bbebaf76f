# clock gates are not sinks; the SRAM clock pins are
source [file join [file dirname [info script]] common.tcl]

# the specification's limits
set insertion_limit 350.0
set skew_limit 80.0

read_corner_libs SS
set block [read_layout [need_env CHECK_DEF]]
if {[catch {source [need_file [need_env CHECK_SDC]]} message]} {
  check_abort "cannot read $::env(CHECK_SDC): $message"
}
if {[llength [all_clocks]] == 0} {
  check_abort "no clock in $::env(CHECK_SDC)"
}

# tree delays as built, without the constraints' on-chip derates
unset_timing_derate
set_propagated_clock [all_clocks]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$spef ne ""} {
  read_spef [need_file $spef]
  set parasitics "extracted parasitics of [file tail $spef]"
} else {
  source [need_env FLOW_HOME]/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}
report_worst_slack -max > /dev/null

# with extracted parasitics, every net of the tree must be annotated, or its
# wires count as nothing (a net named like an instance once lost its wires)
if {$spef ne ""} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  set unannotated {}
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && [sta::is_clock $pin]} {
      lappend unannotated $name
    }
  }
}

# rising-edge arrival in ps, or "" where the clock does not arrive
proc clock_arrival {pin} {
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

# sinks: the clock pins of flip-flops and SRAMs, not of the clock gates
set arrivals {}
set sram_arrivals {}
set missing {}
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$master isBlock]} {
    set pin_name clk
  } elseif {[regexp {^(SDF|DFF|ASYNC_DFF)} $master_name]} {
    set pin_name CLK
    incr flop_count
  } else {
    continue
  }
  set pin [get_pins -quiet "[$inst getName]/$pin_name"]
  # the name as the timer writes it, without the DEF's escapes
  set sink "[string map {\\ {}} [$inst getName]]/$pin_name"
  if {[llength $pin] != 1} {
    lappend missing $sink
    continue
  }
  set arrival [clock_arrival $pin]
  if {$arrival eq ""} {
    lappend missing $sink
    continue
  }
  dict set arrivals [get_full_name [$pin instance]] $arrival
  if {[$master isBlock]} {
    lappend sram_arrivals [format "%s %.1f" [get_full_name [$pin instance]] $arrival]
  }
}
set values [dict values $arrivals]
if {[llength $values] == 0} {
  check_abort "no clock sinks found"
}
set latest [tcl::mathfunc::max {*}$values]
set earliest [tcl::mathfunc::min {*}$values]
set latest_sink [lindex [lsort -real -stride 2 -index 1 -decreasing $arrivals] 0]
set earliest_sink [lindex [lsort -real -stride 2 -index 1 $arrivals] 0]

check "clocked sinks" [expr {[llength $missing] == 0}] \
  "[dict size $arrivals] sinks clocked ($flop_count flip-flops, [llength $sram_arrivals] SRAMs), [llength $missing] without a clock[expr {[llength $missing] ? " ([join [lrange $missing 0 3] {, }])" : ""}]"
check "insertion delay" [expr {$latest <= $insertion_limit}] \
  [format "%.1f ps at %s (at most %.0f ps)" $latest $latest_sink $insertion_limit]
check "skew" [expr {$latest - $earliest <= $skew_limit}] \
  [format "%.1f ps, from %.1f ps at %s (at most %.0f ps)" [expr {$latest - $earliest}] $earliest $earliest_sink $skew_limit]
if {$spef ne ""} {
  check "clock net parasitics" [expr {[llength $unannotated] == 0}] \
    "[llength $unannotated] clock net drivers without parasitics in [file tail $spef][expr {[llength $unannotated] ? " ([join [lrange $unannotated 0 3] {, }])" : ""}]"
}
puts "  SRAM clock pins: [join $sram_arrivals {, }] ps"

# named new sinks: each on a leaf that the clock port reaches through buffers
# and inverters alone, since a flip-flop behind a clock gate misses every
# write that the gate's enable does not see
set new_patterns [expr {[info exists ::env(CHECK_NEW_SINKS)] ? $::env(CHECK_NEW_SINKS) : ""}]
if {$new_patterns ne ""} {
  set new_count 0
  set gated {}
  set leaves {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF|ASYNC_DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    set matched 0
    foreach pattern $new_patterns {
      if {[string match $pattern $name]} {
        set matched 1
        break
      }
    }
    if {!$matched} {
      continue
    }
    incr new_count
    set net [[$inst findITerm CLK] getNet]
    set leaf ""
    set stages 0
    set blocker ""
    while {$blocker eq ""} {
      if {$net eq "NULL"} {
        set blocker "an open clock net"
        break
      }
      if {[llength [$net getBTerms]] > 0} {
        break
      }
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq "NULL"} {
        set blocker "an undriven net [$net getName]"
        break
      }
      set driver_inst [$driver getInst]
      if {![is_repeater [$driver_inst getMaster]] || $stages > 64} {
        set blocker "[string map {\\ {}} [$driver_inst getName]] ([[$driver_inst getMaster] getName])"
        break
      }
      if {$leaf eq ""} {
        set leaf "[string map {\\ {}} [$driver_inst getName]] ([[$driver_inst getMaster] getName])"
      }
      incr stages
      set net NULL
      foreach iterm [$driver_inst getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
    set arrival [expr {[dict exists $arrivals $name] ? [format "%.1f ps" [dict get $arrivals $name]] : "no arrival"}]
    if {$blocker ne ""} {
      lappend gated "$name behind $blocker"
      puts "  new sink $name: leaf [expr {$leaf eq {} ? {none} : $leaf}], behind $blocker, $arrival"
    } else {
      if {$leaf eq ""} {
        set leaf "the clk port"
      }
      dict incr leaves $leaf
      puts "  new sink $name: leaf $leaf, $stages buffers from clk, $arrival"
    }
  }
  set expected [expr {[info exists ::env(CHECK_NEW_SINK_COUNT)] ? $::env(CHECK_NEW_SINK_COUNT) : ""}]
  set count_ok [expr {$new_count > 0 && ($expected eq "" || $new_count == $expected)}]
  check "new sinks found" $count_ok \
    "$new_count flip-flops match [join $new_patterns { or }][expr {$expected eq {} ? {} : " ($expected expected)"}]"
  check "new sinks ungated" [expr {$new_count > 0 && [llength $gated] == 0}] \
    "[expr {$new_count - [llength $gated]}] of $new_count on [dict size $leaves] ungated leaves[expr {[llength $gated] ? "; [llength $gated] gated: [join [lrange $gated 0 3] {; }]" : ""}]"
}

# port registers: the registers that a port reaches, or that reach a port
set port_registers {}
set unregistered {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk" || [string match scan_* $name] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set port [get_ports $name]
  if {[$bterm getIoType] eq "INPUT"} {
    set pins [get_fanout -from $port -endpoints_only -flat]
  } else {
    set pins [get_fanin -to $port -startpoints_only -flat]
  }
  set registers {}
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      continue
    }
    lappend registers [get_full_name [$pin instance]]
  }
  if {[llength $registers] == 0} {
    lappend unregistered $name
  }
  foreach register $registers {
    if {[dict exists $arrivals $register]} {
      dict set port_registers $register [dict get $arrivals $register]
    }
  }
}
if {[dict size $port_registers] > 0} {
  set port_values [dict values $port_registers]
  set port_mean [expr {[tcl::mathop::+ {*}$port_values] / [llength $port_values]}]
  puts [format "  port registers: %d, arrivals %.1f to %.1f ps, spread %.1f ps, mean %.1f ps (reported, not judged)" \
    [dict size $port_registers] [tcl::mathfunc::min {*}$port_values] [tcl::mathfunc::max {*}$port_values] \
    [expr {[tcl::mathfunc::max {*}$port_values] - [tcl::mathfunc::min {*}$port_values]}] $port_mean]
}
if {[llength $unregistered] > 0} {
  puts "  ports with no register: [join [lrange $unregistered 0 7] {, }]"
}

check_finish [format "SS, %s, %s, insertion %.1f to %.1f ps, skew %.1f ps" \
  [file tail $::env(CHECK_DEF)] $parasitics $earliest $latest [expr {$latest - $earliest}]]
