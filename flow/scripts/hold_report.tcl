source [file join [file dirname [info script]] .. .. checks common.tcl]

set corner [need_env HOLD_CORNER]
set out [need_env HOLD_OUT]
set final_def [need_file [need_env HOLD_FINAL_DEF]]
set cts_def [need_file [need_env HOLD_CTS_DEF]]
set route_def [need_env HOLD_ROUTE_DEF]
set spef [need_file [need_env HOLD_SPEF]]
set sdc [need_file [need_env HOLD_SDC]]
file mkdir $out
set info [open $out/info_$corner.txt w]
puts $info "corner\t$corner"
puts $info "final_def\t$final_def"
puts $info "cts_def\t$cts_def"
puts $info "spef\t$spef"
puts $info "sdc\t$sdc"

suppress_message STA 1212
read_corner_libs $corner
set block [read_layout $final_def]
read_spef $spef
# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# hold buffer names in a DEF's component section, read as text
proc def_hold_names {path} {
  set names {}
  set inside 0
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    if {[regexp {^COMPONENTS\s} $line]} {
      set inside 1
    } elseif {[regexp {^END COMPONENTS} $line]} {
      break
    } elseif {$inside && [regexp {^\s*-\s+(hold\S*)\s} $line -> name]} {
      lappend names $name
    }
  }
  close $channel
  return $names
}

proc is_flop {master} {
  return [regexp {^(SDF|DFF|ASYNC_DFF|DHL|DLL)} [$master getName]]
}

proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# output pin that drives a net, or port:NAME for an input port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return "port:[$bterm getName]"
    }
  }
  return NULL
}

proc driven_by_flop {driver} {
  return [expr {$driver ne "NULL" && ![string match port:* $driver] && [is_flop [[$driver getInst] getMaster]]}]
}

proc pin_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[is_hold $inst]} {
    return "hold buffer"
  }
  if {[string match fakeram* [$master getName]]} {
    return "SRAM input"
  }
  if {[is_flop $master]} {
    set names {SI "scan SI" D "flop D" SE "scan enable"}
    return [expr {[dict exists $names $pin] ? [dict get $names $pin] : "flop $pin"}]
  }
  regsub {_ASAP7_75t_\w+$} [$master getName] {} cell
  return "other $cell/$pin"
}

# loads of an output pin as {kind instance}, through buffers and inverters
# that are not hold buffers
proc final_loads {iterm} {
  set loads {}
  set net [$iterm getNet]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [list "output port" NULL]
    }
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {![is_hold $inst] && [is_repeater [$inst getMaster]]} {
      lappend loads {*}[final_loads [output_iterm $inst]]
    } else {
      lappend loads [list [pin_kind $load] $inst]
    }
  }
  return $loads
}

# the input net's driver, back through buffers and inverters: the driver,
# the hold buffers and the other repeaters passed
proc trace_back {iterm} {
  set holds 0
  set others {}
  set driver [net_driver [$iterm getNet]]
  while {$driver ne "NULL" && ![string match port:* $driver]} {
    set inst [$driver getInst]
    if {![is_repeater [$inst getMaster]]} {
      break
    }
    if {[is_hold $inst]} {
      incr holds
    } else {
      lappend others [$inst getName]
    }
    set driver [net_driver [[input_iterm $inst] getNet]]
  }
  return [list $driver $holds $others]
}

# clock arrival midway between early and late, so without the derate
proc clock_arrival {inst pin} {
  set sta_pin [get_pins -quiet "[$inst getName]/$pin"]
  set early [get_property $sta_pin arrival_min_rise]
  set late [get_property $sta_pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return NA
  }
  return [format %.2f [expr {($early + $late) / 2}]]
}

proc hold_slack {pin} {
  set slack [get_property $pin slack_min]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return NA
  }
  return [format %.2f $slack]
}

proc clock_leaf {inst} {
  set driver [net_driver [[$inst findITerm CLK] getNet]]
  if {$driver eq "NULL" || [string match port:* $driver]} {
    return NA
  }
  return [[$driver getInst] getName]
}

# hold buffers by stage
set final_names [def_hold_names $final_def]
set cts_names [def_hold_names $cts_def]
if {[file readable $route_def]} {
  set route_names [def_hold_names $route_def]
  puts $info "route_def\t$route_def"
} else {
  set route_names {}
  puts $info "route_def\tabsent\t$route_def"
}
foreach name $cts_names {
  set stage($name) cts
}
foreach name $route_names {
  if {![info exists stage($name)]} {
    set stage($name) route
  }
}
foreach name $final_names {
  set final($name) 1
}
foreach {label names} [list cts $cts_names route $route_names] {
  set removed 0
  foreach name $names {
    if {![info exists final($name)]} {
      incr removed
    }
  }
  puts $info "${label}_removed\t$removed"
}
puts $info "cts_holds\t[llength $cts_names]"
puts $info "route_holds\t[llength $route_names]"
puts $info "final_holds_text\t[llength $final_names]"

# hold buffers by the pin they drive
set holds {}
foreach inst [$block getInsts] {
  if {[is_hold $inst]} {
    lappend holds $inst
  }
}
puts $info "final_holds_db\t[llength $holds]"
if {[llength $holds] != [llength $final_names]} {
  check_abort "[llength $holds] hold buffers in the database, [llength $final_names] hold* components in $final_def"
}
set channel [open $out/buffers_$corner.tsv w]
puts $channel "name\tmaster\tstage\tkinds\tthrough_logic\tholds_driven\tdriver"
foreach inst $holds {
  set name [$inst getName]
  set kinds {}
  set driven {}
  foreach load [final_loads [output_iterm $inst]] {
    lassign $load kind load_inst
    lappend kinds $kind
    if {$kind eq "hold buffer"} {
      lappend driven [$load_inst getName]
    }
  }
  set driver [net_driver [[input_iterm $inst] getNet]]
  if {$driver eq "NULL" || [string match port:* $driver]} {
    set from $driver
  } else {
    set from "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
  }
  # a buffer into logic gets the endpoint of its worst hold path
  set through NA
  if {[llength $kinds] && [lsearch -not -glob $kinds "other *"] < 0} {
    set ends [find_timing_paths -path_delay min -through [get_pins -quiet "$name/Y"]]
    if {[llength $ends]} {
      set end [get_property [lindex $ends 0] endpoint]
      set through [expr {[$end instance] eq "NULL" ? "output port" : [pin_kind [sta::sta_to_db_pin $end]]}]
    }
  }
  set added [expr {[info exists stage($name)] ? $stage($name) : "final"}]
  regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {} master
  puts $channel "$name\t$master\t$added\t[join [lsort -unique $kinds] +]\t$through\t[join $driven ,]\t$from"
}
close $channel

# other delay cells: every repeater outside the clock tree that is not a
# hold buffer, by name prefix, with the pins it drives
set channel [open $out/repeaters_$corner.tsv w]
puts $channel "prefix\tmaster\tloads\tkinds"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_hold $inst] || ![is_repeater $master] || [$master getType] ne "CORE"} {
    continue
  }
  set output [output_iterm $inst]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  if {[sta::is_clock [get_pins -quiet "[$inst getName]/[[$output getMTerm] getName]"]]} {
    continue
  }
  set prefix synthesis
  if {![regexp {^_[0-9]+_$} [$inst getName]]} {
    regsub {_?[0-9]+(_[0-9]+)*$} [$inst getName] {} prefix
  }
  regsub {_ASAP7_75t_\w+$} [$master getName] {} cell
  set loads [final_loads $output]
  set kinds [lsort -unique [lmap load $loads {lindex $load 0}]]
  puts $channel "$prefix\t$cell\t[llength $loads]\t[join $kinds +]"
}
close $channel

# scan links: each scan flip-flop's SI back to the QN that drives it
set flops {}
foreach inst [$block getInsts] {
  if {[is_flop [$inst getMaster]] && [$inst findITerm SI] ne "NULL"} {
    lappend flops $inst
  }
}
set channel [open $out/links_$corner.tsv w]
puts $channel [join {source launch capture holds others launch_ps capture_ps launch_leaf capture_leaf distance_um
  si_slack_ps} \t]
set si_timed 0
foreach capture $flops {
  set si [$capture findITerm SI]
  lassign [trace_back $si] driver hold_count others
  set slack [hold_slack [get_pins -quiet "[$capture getName]/SI"]]
  if {$slack ne "NA"} {
    incr si_timed
  }
  set source flop
  set launch_name NA
  set launch_ps NA
  set launch_leaf NA
  set distance NA
  if {[driven_by_flop $driver]} {
    set launch [$driver getInst]
    set launch_name [$launch getName]
    set launch_ps [clock_arrival $launch CLK]
    set launch_leaf [clock_leaf $launch]
    lassign [$launch getLocation] launch_x launch_y
    lassign [$capture getLocation] capture_x capture_y
    set distance [format %.2f [um [expr {abs($launch_x - $capture_x) + abs($launch_y - $capture_y)}]]]
  } else {
    set source [expr {$driver eq "NULL" ? "undriven" : ([string match port:* $driver] ? "port" : "logic")}]
  }
  set fields [list $source $launch_name [$capture getName] $hold_count [join $others ,] $launch_ps \
    [clock_arrival $capture CLK] $launch_leaf [clock_leaf $capture] $distance $slack]
  puts $channel [join $fields \t]
}
close $channel
puts $info "scan_flops\t[llength $flops]"
puts $info "si_timed\t$si_timed"

# SRAM inputs against the clock pin: the flip-flop behind each input through
# buffers and inverters, or else the start of its worst hold path
set channel [open $out/sram_$corner.tsv w]
puts $channel "sram\tpin\tclock_ps\tholds\tvia\tlaunch\tlaunch_ps\tslack_ps"
set srams 0
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  incr srams
  set clock_ps [clock_arrival $inst clk]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    lassign [trace_back $iterm] driver hold_count others
    if {[driven_by_flop $driver]} {
      set via buffers
      set launch [$driver getInst]
      set launch_name [$launch getName]
      set launch_ps [clock_arrival $launch CLK]
    } else {
      set via logic
      set launch_name NA
      set launch_ps NA
      set ends [find_timing_paths -path_delay min -to $pin]
      if {[llength $ends]} {
        set start [get_property [lindex $ends 0] startpoint]
        set launch_name [get_full_name $start]
        if {[$start instance] ne "NULL"} {
          set launch [sta::sta_to_db_inst [$start instance]]
          set launch_name [$launch getName]
          set launch_ps [clock_arrival $launch CLK]
        }
      }
    }
    set fields [list [$inst getName] [[$iterm getMTerm] getName] $clock_ps $hold_count $via $launch_name $launch_ps \
      [hold_slack $pin]]
    puts $channel [join $fields \t]
  }
}
close $channel
puts $info "srams\t$srams"

# hold slack on the same endpoints with extracted wires and with the flow's
# placement estimate (FF only)
if {$corner eq "FF"} {
  set endpoints {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_flop $master]} {
      foreach {pin class} {SI "scan SI" D "flop D"} {
        if {[$inst findITerm $pin] ne "NULL"} {
          lappend endpoints [list $class [get_pins -quiet "[$inst getName]/$pin"]]
        }
      }
    } elseif {[string match fakeram* [$master getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "clk"} {
          lappend endpoints [list "SRAM input" [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]]
        }
      }
    }
  }
  foreach port [all_outputs] {
    lappend endpoints [list "output port" $port]
  }
  set extracted [lmap endpoint $endpoints {hold_slack [lindex $endpoint 1]}]

  source [need_file [need_env FLOW_HOME]/platforms/asap7/setRC.tcl]
  estimate_parasitics -placement
  set channel [open $out/endpoints_$corner.tsv w]
  puts $channel "class\tendpoint\testimate_ps\textracted_ps"
  foreach endpoint $endpoints slack $extracted {
    lassign $endpoint class pin
    puts $channel "$class\t[get_full_name $pin]\t[hold_slack $pin]\t$slack"
  }
  close $channel
  puts $info "endpoints\t[llength $endpoints]"
}
close $info
puts "hold report: $corner data in $out"
