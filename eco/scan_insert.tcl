read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the flip-flop or scan port behind a scan input, through buffers and the
# inverters that repair puts in pairs
proc scan_source {net} {
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [list none ""]
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return [list flop $inst]
    }
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      return [list none ""]
    }
    set net [[$inst findITerm A] getNet]
  }
}

# the present chains, traced back from each scan input
set successor [dict create]
set heads [dict create]
set new_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm SI] getNet]
  if {$net eq "NULL"} {
    lappend new_flops $inst
    continue
  }
  lassign [scan_source $net] kind source
  switch $kind {
    flop {
      if {[dict exists $successor $source]} {
        error "scan: [$source getName] feeds two flip-flops"
      }
      dict set successor $source $inst
    }
    port {
      regexp {scan_in\[(\d+)\]} $source -> chain
      dict set heads $chain $inst
    }
    default {
      error "scan: no source found for [$inst getName]"
    }
  }
}

# each chain as a list of links, a link being the pin that a flip-flop's
# output reaches next: the following scan input, or the end gate's input
set orders [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
  set order {}
  set flop [dict get $heads $chain]
  while {1} {
    lappend order $flop
    if {![dict exists $successor $flop]} {
      break
    }
    set flop [dict get $successor $flop]
  }
  dict set orders $chain $order
}
set total [llength $new_flops]
foreach chain [dict keys $orders] {
  incr total [llength [dict get $orders $chain]]
}

# lengths within one: the longest chains now stay the longest
set by_length [lsort -integer -decreasing -index 1 [lmap chain [dict keys $orders] {list $chain [llength [dict get $orders $chain]]}]]
set base [expr {$total / $chains}]
set extra [expr {$total % $chains}]
set quota [dict create]
set rank 0
foreach entry $by_length {
  lassign $entry chain length
  set target [expr {$base + ($rank < $extra ? 1 : 0)}]
  if {$target < $length} {
    error "scan: chain $chain has $length flip-flops, more than its share $target"
  }
  dict set quota $chain [expr {$target - $length}]
  incr rank
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# the cheapest link of a chain for a flip-flop at a point: the added length
# between the flip-flop before and the one after
proc best_link {order point tail_point} {
  set best ""
  set cost ""
  set previous [centre [lindex $order 0]]
  set count [llength $order]
  for {set index 1} {$index <= $count} {incr index} {
    set next [expr {$index < $count ? [centre [lindex $order $index]] : $tail_point}]
    set added [expr {[distance $previous $point] + [distance $point $next] - [distance $previous $next]}]
    if {$cost eq "" || $added < $cost} {
      set cost $added
      set best $index
    }
    set previous $next
  }
  list $cost $best
}

set tail_points [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
  dict set tail_points $chain [centre [$block findInst scan_out_gate_$chain]]
}

# cheapest insertion first, every chain up to its quota
set links [dict create]
foreach flop $new_flops {
  for {set chain 0} {$chain < $chains} {incr chain} {
    dict set links $flop $chain [best_link [dict get $orders $chain] [centre $flop] [dict get $tail_points $chain]]
  }
}
set report [open $::env(ECO_SCAN_REPORT) w]
puts $report "flip-flop\tchain\tposition\tadded um"
set unit [$block getDbUnitsPerMicron]
set left $new_flops
while {[llength $left]} {
  set choice ""
  foreach flop $left {
    for {set chain 0} {$chain < $chains} {incr chain} {
      if {[dict get $quota $chain] <= 0} {
        continue
      }
      lassign [dict get $links $flop $chain] cost index
      if {$choice eq "" || $cost < [lindex $choice 0]} {
        set choice [list $cost $flop $chain $index]
      }
    }
  }
  lassign $choice cost flop chain index
  set order [dict get $orders $chain]

  # the new flip-flop takes the net of the link's far end, and drives that end
  if {$index < [llength $order]} {
    set far [[lindex $order $index] findITerm SI]
    set neighbour [lindex $order $index]
  } else {
    set far [[$block findInst scan_out_gate_$chain] findITerm A]
    set neighbour [lindex $order end]
  }
  set link_net [$far getNet]
  $far disconnect
  [$flop findITerm SI] connect $link_net
  set output [[$flop findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block scan_link_[$flop getId]]
    [$flop findITerm QN] connect $output
  }
  $far connect $output
  [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]

  dict set orders $chain [linsert $order $index $flop]
  dict set quota $chain [expr {[dict get $quota $chain] - 1}]
  puts $report [join [list [$flop getName] $chain $index [format %.1f [expr {$cost / double($unit)}]]] "\t"]
  set left [lsearch -all -inline -not -exact $left $flop]
  foreach other $left {
    dict set links $other $chain [best_link [dict get $orders $chain] [centre $other] [dict get $tail_points $chain]]
  }
}
close $report

foreach chain [lsort -integer [dict keys $orders]] {
  puts "scan chain $chain: [llength [dict get $orders $chain]] flip-flops"
}
write_db $::env(ECO_ODB)
