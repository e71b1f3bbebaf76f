source [file join [file dirname [info script]] common.tcl]

set block [read_layout [need_env CHECK_DEF]]
set tech [[ord::get_db] getTech]
set top_signal [[$tech findLayer M6] getRoutingLevel]
set pad_level [[$tech findLayer M7] getRoutingLevel]
set pad_limit 4.0

proc level {layer} {
  if {$layer eq "NULL"} {
    return 0
  }
  return [$layer getRoutingLevel]
}

# routing level reached by a via: its top metal
proc via_top {via} {
  return [level [$via getTopLayer]]
}

# signal wiring
set decoder [odb::dbWireDecoder]
set shape_ops [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_POINT \
  $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_RECT $odb::dbWireDecoder_JUNCTION \
  $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
set routed 0
set high_nets {}
set highest 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  set net_top 0
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in $shape_ops} {
      set net_top [expr {max($net_top, [level [$decoder getLayer]])}]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      set net_top [expr {max($net_top, [via_top [$decoder getTechVia]])}]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      set net_top [expr {max($net_top, [via_top [$decoder getVia]])}]
    }
  }
  set highest [expr {max($highest, $net_top)}]
  if {$net_top > $top_signal} {
    lappend high_nets [$net getName]
  }
}
if {$routed == 0} {
  check_abort "no routed signal nets in $::env(CHECK_DEF)"
}
check "signal wiring" [expr {[llength $high_nets] == 0}] \
  "[llength $high_nets] of $routed routed signal nets above M6, highest layer M$highest[expr {[llength $high_nets] ? " ([join [lrange $high_nets 0 4] {, }])" : ""}]"

# signal pins
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[level [$shape getTechLayer]] > $top_signal} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
check "signal pins" [expr {[llength $high_pins] == 0}] "[llength $high_pins] signal pins above M6"

# special wiring: M7 only in stacked-via pads, M7 to M9 on supplies only
set special_signal {}
set m7_wires {}
set m7_pads 0
set m7_columns {}
set largest_pad 0.0
set upper_supply 0
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set bottom [level [$via getBottomLayer]]
        set top [level [$via getTopLayer]]
        set touches_pad [expr {$bottom == $pad_level || $top == $pad_level}]
      } else {
        set bottom [level [$sbox getTechLayer]]
        set top $bottom
        set touches_pad 0
      }
      if {$top <= $top_signal} {
        continue
      }
      if {!$supply} {
        lappend special_signal [$net getName]
        continue
      }
      incr upper_supply
      set width [um [expr {[$sbox xMax] - [$sbox xMin]}]]
      set height [um [expr {[$sbox yMax] - [$sbox yMin]}]]
      if {$touches_pad} {
        incr m7_pads
        set largest_pad [expr {max($largest_pad, max($width, $height))}]
        lappend m7_columns [list [um [$sbox xMin]] [um [$sbox xMax]]]
      } elseif {$bottom == $pad_level} {
        if {max($width, $height) > $pad_limit} {
          lappend m7_wires [format "%s %.2f x %.2f um" [$net getName] $width $height]
        } else {
          incr m7_pads
          lappend m7_columns [list [um [$sbox xMin]] [um [$sbox xMax]]]
        }
      }
    }
  }
}
check "upper metal supplies only" [expr {[llength $special_signal] == 0 && $upper_supply > 0}] \
  "$upper_supply supply shapes above M6, [llength $special_signal] of signal nets[expr {[llength $special_signal] ? " ([join [lsort -unique $special_signal] {, }])" : ""}]"
check "M7 pads only" [expr {[llength $m7_wires] == 0}] \
  [expr {[llength $m7_wires] ? "[llength $m7_wires] M7 wires longer than $pad_limit um: [join [lrange $m7_wires 0 3] {; }]" : [format "%d stacked-via shapes on M7, none longer than %.2f um" $m7_pads $largest_pad]}]

# M7 tracks left free over the full height, for the routes over the array
set free_tracks 0
set all_tracks 0
set grid [$block findTrackGrid [$tech findLayer M7]]
if {$grid ne "NULL"} {
  set used [lsort -real -index 0 [lsort -unique $m7_columns]]
  foreach x [$grid getGridX] {
    set x [um $x]
    incr all_tracks
    set blocked 0
    foreach column $used {
      if {[lindex $column 0] - 0.02 < $x && $x < [lindex $column 1] + 0.02} {
        set blocked 1
        break
      }
      if {[lindex $column 0] > $x + 0.02} {
        break
      }
    }
    if {!$blocked} {
      incr free_tracks
    }
  }
}
check_finish "highest signal layer M$highest, $free_tracks of $all_tracks M7 tracks free over the full height"
