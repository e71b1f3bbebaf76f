source [file join [file dirname [info script]] .. .. checks common.tcl]

suppress_message STA 1212
read_corner_libs TT
set block [read_layout [need_env POWER_DEF]]
read_spef [need_file [need_env POWER_SPEF]]
# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc [need_file [need_env POWER_SDC]]
set_propagated_clock [all_clocks]

# activity of the shift window
read_vcd -scope [need_env POWER_SCOPE] [need_file [need_env POWER_VCD]]
report_activity_annotation

set report [open [need_env POWER_REPORT] w]
set scene [sta::cmd_scene]
set period [[sta::find_clock clk] period]

# every pin must carry simulated activity, except the SRAMs' read data pins
# and their loads, which read_vcd annotates but power analysis leaves without
# activity (bounded below)
set annotated 0
set read_data_nets [dict create]
set missing {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} {
    continue
  }
  lassign [get_property $pin activity] density duty origin
  if {$origin eq "vcd"} {
    incr annotated
    continue
  }
  set db_pin [sta::sta_to_db_pin $pin]
  set net [$db_pin getNet]
  set read_data 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] isBlock]} {
        set read_data 1
        dict set read_data_nets [$net getName] 1
      }
    }
  }
  if {!$read_data} {
    lappend missing [get_full_name $pin]
  }
}
puts $report [format "pins annotated from the simulation: %d; SRAM read data nets without activity: %d" \
  $annotated [dict size $read_data_nets]]
if {[llength $missing]} {
  close $report
  check_abort "[llength $missing] pins have no simulated activity, such as [lrange $missing 0 4]"
}

sta::redirect_string_begin
report_power -digits 4
puts $report [sta::redirect_string_end]

# groups in the order of the power report
set groups {total sequential combinational clock macro pad}
set figures [sta::design_power $scene]
foreach group $groups {
  lassign [lrange $figures 0 3] internal switching leakage total
  set figures [lrange $figures 4 end]
  set power($group) $total
  set power($group,switching) $switching
}
puts $report [format "shift power at TT: total %.3f mW; sequential %.3f, combinational %.3f, clock %.3f, macro %.3f mW" \
  [expr {$power(total) * 1e3}] [expr {$power(sequential) * 1e3}] [expr {$power(combinational) * 1e3}] \
  [expr {$power(clock) * 1e3}] [expr {$power(macro) * 1e3}]]
puts $report [format "energy per shift cycle: %.2f pJ" [expr {$power(total) * $period * 1e12}]]

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# scan links: each SI pin back through its repeaters to the flip-flop or
# port that launches it, and every net on the way
set links 0
set port_links 0
set repeaters 0
set distance 0
set link_nets [dict create]
set flop_toggles 0.0
set flops 0
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  incr flops
  lassign [get_property [sta::find_pin "[$inst getName]/QN"] activity] density
  set flop_toggles [expr {$flop_toggles + $density * $period}]

  set net [[$inst findITerm SI] getNet]
  while {1} {
    dict set link_nets [$net getName] 1
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      incr port_links
      break
    }
    set source [$driver getInst]
    if {[is_repeater $source]} {
      incr repeaters
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
      continue
    }
    if {[is_scan_flop $source]} {
      lassign [centre $source] x0 y0
      lassign [centre $inst] x1 y1
      set distance [expr {$distance + abs($x0 - $x1) + abs($y0 - $y1)}]
    }
    break
  }
  incr links
}
if {$flops == 0} {
  close $report
  check_abort "no scan flip-flops"
}

# capacitance and switching power of the link nets at TT; a net's switching
# power is that of its driver, which has no other output
set capacitance 0.0
set wire 0.0
set link_switching 0.0
set shared 0
dict for {name unused} $link_nets {
  set net [sta::find_net $name]
  set capacitance [expr {$capacitance + [$net capacitance $scene max]}]
  set wire [expr {$wire + [$net wire_capacitance $scene max]}]
  set db_net [$block findNet $name]
  set driver [driver_iterm $db_net]
  if {$driver ne "NULL"} {
    set instance_power [sta::instance_power [sta::find_instance [[$driver getInst] getName]] $scene]
    set link_switching [expr {$link_switching + [lindex $instance_power 1]}]
  }
  # a flip-flop output that also feeds logic
  foreach iterm [$db_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI" && ![is_repeater [$iterm getInst]]} {
      incr shared
      break
    }
  }
}

set unit [$block getDbUnitsPerMicron]
puts $report [format "scan links: %d to %d flip-flops, %d from scan ports, %d repeaters on them" \
  $links $flops $port_links $repeaters]
puts $report [format "wire between flip-flops: %.1f mm (cell centres, Manhattan)" [expr {$distance / double($unit) / 1000.0}]]
puts $report [format "link nets: %d, %d of them also feed logic; capacitance %.2f pF, of it wire %.2f pF" \
  [dict size $link_nets] $shared [expr {$capacitance * 1e12}] [expr {$wire * 1e12}]]
puts $report [format "link nets' switching power: %.3f mW, %.1f%% of all switching power and %.1f%% of the total" \
  [expr {$link_switching * 1e3}] [expr {100.0 * $link_switching / $power(total,switching)}] \
  [expr {100.0 * $link_switching / $power(total)}]]

# the read data nets at one toggle a shift cycle, as a bound on what the
# figures above leave out; 0.7 V is the supply of the TT libraries
set read_data_cap 0.0
dict for {name unused} $read_data_nets {
  set read_data_cap [expr {$read_data_cap + [[sta::find_net $name] capacitance $scene max]}]
}
puts $report [format "SRAM read data nets: %.2f pF, at most %.3f mW of switching power at one toggle a shift cycle" \
  [expr {$read_data_cap * 1e12}] [expr {0.5 * $read_data_cap * 0.7 * 0.7 / $period * 1e3}]]
puts $report [format "activity: %.3f toggles per flip-flop per shift cycle (scan flip-flop outputs, mean)" \
  [expr {$flop_toggles / $flops}]]
close $report

set channel [open [need_env POWER_REPORT]]
puts [read $channel]
close $channel
