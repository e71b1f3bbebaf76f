set block [ord::get_db_block]

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# the scan loads that a net reaches through repeaters, and the repeaters
# passed on the way
proc scan_loads {net} {
  set loads {}
  set repeaters {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {([is_scan_flop $inst] && $pin eq "SI") || ([string match scan_out_gate_* [$inst getName]] && $pin eq "A")} {
      lappend loads $iterm
    } elseif {[is_repeater $inst] && [output_net $inst] ne "NULL"} {
      lassign [scan_loads [output_net $inst]] more passed
      if {[llength $more]} {
        lappend repeaters $inst {*}$passed
        lappend loads {*}$more
      }
    }
  }
  return [list $loads $repeaters]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

# rising clock arrival at the fast corner, in ps
proc clock_arrival {inst} {
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$path eq "NULL"} {
    error "scan reorder: no clock at [$inst getName]/CLK"
  }
  expr {[$path arrival] * 1e12}
}

# each chain as it was stitched after global placement
set old_repeaters {}
set chains {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    lassign [scan_loads $net] loads repeaters
    if {[llength $loads] != 1} {
      error "scan reorder: chain $chain reaches [llength $loads] scan loads after [llength $flops] flip-flops"
    }
    set load [lindex $loads 0]
    if {[llength $flops]} {
      lappend old_repeaters {*}$repeaters
    }
    set inst [$load getInst]
    if {![is_scan_flop $inst]} {
      break
    }
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  lappend chains $flops
}

# inside each chain, the flip-flops of one clock leaf stay together and the
# leaves run from the latest clock arrival to the earliest, so that a link
# between leaves launches no earlier than it captures; the head and tail
# stay next to the scan ports
set wire_before 0
set wire_after 0
set links 0
set index 0
foreach flops $chains {
  set head [lindex $flops 0]
  set tail [lindex $flops end]
  set leaves [dict create]
  foreach inst [lrange $flops 1 end-1] {
    set driver ""
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [[$iterm getInst] getName]
      }
    }
    dict lappend leaves $driver $inst
  }
  set timed {}
  dict for {leaf members} $leaves {
    set sum 0.0
    foreach inst $members {
      set sum [expr {$sum + [clock_arrival $inst]}]
    }
    lappend timed [list [expr {$sum / [llength $members]}] $leaf $members]
  }

  set order [list $head]
  foreach entry [lsort -real -decreasing -index 0 $timed] {
    set members [lindex $entry 2]
    while {[llength $members]} {
      set previous [lindex $order end]
      set nearest 0
      for {set k 1} {$k < [llength $members]} {incr k} {
        if {[distance $previous [lindex $members $k]] < [distance $previous [lindex $members $nearest]]} {
          set nearest $k
        }
      }
      lappend order [lindex $members $nearest]
      set members [lreplace $members $nearest $nearest]
    }
  }
  lappend order $tail
  if {[llength $order] != [llength $flops]} {
    error "scan reorder: chain $index lost flip-flops"
  }

  for {set k 1} {$k < [llength $flops]} {incr k} {
    incr wire_before [distance [lindex $flops [expr {$k - 1}]] [lindex $flops $k]]
    incr wire_after [distance [lindex $order [expr {$k - 1}]] [lindex $order $k]]
  }

  # only scan inputs move to a new net
  for {set k 1} {$k < [llength $order]} {incr k} {
    set previous [lindex $order [expr {$k - 1}]]
    set output [$previous findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_link_[$previous getId]]
      $output connect $net
    }
    set input [[lindex $order $k] findITerm SI]
    $input disconnect
    $input connect $net
    incr links
  }
  puts "scan chain $index: [llength $order] flip-flops in [dict size $leaves] clock leaves"
  incr index
}

# repeaters that only fed scan inputs of the old order have no load now
set removed 0
set remaining [lsort -unique $old_repeaters]
set changed 1
while {$changed} {
  set changed 0
  set kept {}
  foreach inst $remaining {
    set net [output_net $inst]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
      set changed 1
    } else {
      lappend kept $inst
    }
  }
  set remaining $kept
}
set unit [$block getDbUnitsPerMicron]
puts [format "scan reorder: %d links, wire between flip-flops %.0f um before and %.0f um after, %d repeaters removed" \
  $links [expr {$wire_before / double($unit)}] [expr {$wire_after / double($unit)}] $removed]
