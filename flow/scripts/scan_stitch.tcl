set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set delay_master [$db findMaster BUFx2_ASAP7_75t_R]
set scan_enable [$block findNet scan_en]

# SCAN_OUT_ENABLE=buffered joins the scan-out gates to the output of the
# scan_en port buffer rather than to the port, so that the port drives its
# buffer alone and the shift constraints can hold the gates' enable; the
# released layouts were built without it
set scan_out_enable $scan_enable
if {[info exists ::env(SCAN_OUT_ENABLE)] && $::env(SCAN_OUT_ENABLE) eq "buffered"} {
  set port_buffers {}
  foreach iterm [$scan_enable getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend port_buffers [$iterm getInst]
    }
  }
  if {[llength $port_buffers] != 1 || [llength [$scan_enable getITerms]] != 1} {
    error "scan stitch: scan_en drives [llength [$scan_enable getITerms]] pins and [llength $port_buffers] buffers, one port buffer expected"
  }
  set scan_out_enable [[[lindex $port_buffers 0] findITerm Y] getNet]
} elseif {[info exists ::env(SCAN_OUT_ENABLE)] && $::env(SCAN_OUT_ENABLE) ne "" && $::env(SCAN_OUT_ENABLE) ne "port"} {
  error "scan stitch: SCAN_OUT_ENABLE is $::env(SCAN_OUT_ENABLE), buffered or port expected"
}

proc centre_x {inst} {
  set box [$inst getBBox]
  expr {([$box xMin] + [$box xMax]) / 2}
}

proc centre_y {inst} {
  set box [$inst getBBox]
  expr {([$box yMin] + [$box yMax]) / 2}
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# a port buffer placed inside the core next to its pin
proc port_buffer {block master name input output pin} {
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set core [$block getCoreArea]
  set box [[lindex [[$block findBTerm $pin] getBPins] 0] getBBox]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# scan flip-flops in eight strips of equal count from west to east; each chain
# runs north through the west half of its strip and back south through the
# east half, so that it starts and ends near the south edge
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFHx1_* [[$inst getMaster] getName]]} {
    lappend flops [list [centre_x $inst] [centre_y $inst] $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set strip [lrange $flops $first $last]
  set middle [expr {[llength $strip] / 2}]
  set north [lsort -integer -index 1 [lrange $strip 0 [expr {$middle - 1}]]]
  set south [lsort -integer -decreasing -index 1 [lrange $strip $middle end]]
  set order [lmap entry [concat $north $south] {lindex $entry 2}]

  # three delay buffers follow each scan_in port buffer: the chain's head can
  # sit far from its pin and be clocked after the mean arrival that the input
  # delay counts from, and the hold repair before routing misjudges that long wire
  set scan_in [port_net $block "scan_in\[$chain\]"]
  set previous [odb::dbNet_create $block scan_port_$chain]
  port_buffer $block $buffer_master scan_in_buffer_$chain $scan_in $previous "scan_in\[$chain\]"
  foreach stage {0 1 2} {
    set head [odb::dbNet_create $block scan_head_${chain}_$stage]
    port_buffer $block $delay_master scan_in_delay_${chain}_$stage $previous $head "scan_in\[$chain\]"
    set previous $head
  }
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_link_[$flop getId]]
      $output connect $previous
    }
  }

  # the chain's end reaches scan_out through an AND with scan_en, so that the
  # output stays 0 in operation as in the RTL
  set tail [odb::dbNet_create $block scan_tail_$chain]
  set gate [port_buffer $block $gate_master scan_out_gate_$chain $previous $tail "scan_out\[$chain\]"]
  [$gate findITerm B] connect $scan_out_enable
  set previous $tail

  # the RTL ties scan_out low, perhaps behind port buffers; the chain's end
  # takes the tie's place
  set net [port_net $block "scan_out\[$chain\]"]
  set buffer NULL
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set buffer [$driver getInst]
    set net [[$buffer findITerm A] getNet]
  }
  if {$buffer eq "NULL"} {
    if {$driver ne ""} {
      $driver disconnect
    }
    set buffer [port_buffer $block $buffer_master scan_out_buffer_$chain $previous $net "scan_out\[$chain\]"]
  } else {
    [$buffer findITerm A] connect $previous
  }
  if {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]] && [llength [[$driver getInst] getITerms]] > 0} {
    set tie_net [$driver getNet]
    if {$tie_net eq "NULL" || [llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [$driver getInst]
    }
  }
  puts "scan chain $chain: [llength $order] flip-flops"
}

global_connect
