set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set unit [$block getDbUnitsPerMicron]
set ::die_x0 [expr {[$die xMin] / double($unit)}]
set ::die_y0 [expr {[$die yMin] / double($unit)}]
set ::die_x1 [expr {[$die xMax] / double($unit)}]
set core_x0 [expr {[$core xMin] / double($unit)}]
set core_x1 [expr {[$core xMax] / double($unit)}]
set core_y1 [expr {[$core yMax] / double($unit)}]

# pin centres on the M5 and M4 tracks
proc on_track {value offset pitch} {
  expr {$offset + round(($value - $offset) / $pitch) * $pitch}
}

proc south_pin {name x} {
  place_pin -pin_name $name -layer M5 -location [list [on_track $x 0.012 0.048] $::die_y0] -force_to_die_boundary
}

proc side_pin {name edge y} {
  set x [expr {$edge eq "west" ? $::die_x0 : $::die_x1}]
  place_pin -pin_name $name -layer M4 -location [list $x [on_track $y 0.012 0.048]] -force_to_die_boundary
}

# spread names evenly from x0 to x1
proc south_row {names x0 x1} {
  set count [llength $names]
  set pitch [expr {$count > 1 ? ($x1 - $x0) / ($count - 1) : 0}]
  set index 0
  foreach name $names {
    south_pin $name [expr {$x0 + $index * $pitch}]
    incr index
  }
}

proc bits {port msb lsb} {
  set names {}
  for {set bit $lsb} {$bit <= $msb} {incr bit} {
    lappend names "$port\[$bit\]"
  }
  return $names
}

# clock and reset at the south-west corner
south_pin clk [expr {$core_x0 + 1.0}]
south_pin rst_n [expr {$core_x0 + 2.0}]

# each lane's pilot bits over the middle half of its column
set lanes 4
set column [expr {($core_x1 - $core_x0) / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set low [expr {10 * $lane}]
  set names [concat \
    [bits pilot_i [expr {$low + 9}] $low] \
    [bits pilot_q [expr {$low + 9}] $low] \
    [bits pilot_ref [expr {2 * $lane + 1}] [expr {2 * $lane}]]]
  set x0 [expr {$core_x0 + ($lane + 0.25) * $column}]
  south_row $names $x0 [expr {$x0 + 0.5 * $column}]
}

# pilot strobes, side bus and straps in the centre, between lanes 1 and 2
set centre [expr {($core_x0 + $core_x1) / 2}]
set names [concat pilot_valid pilot_block_start nef_valid [bits nef_channel 5 0] [bits nef_value 15 0] [bits inst_id 3 0]]
set half [expr {0.11 * $column}]
south_row $names [expr {$centre - $half}] [expr {$centre + $half}]

# scan at the south-east end
set names [concat scan_en [bits scan_in 7 0] [bits scan_out 7 0]]
set x1 [expr {$core_x1 - 1.0}]
south_row $names [expr {$x1 - 0.2 * $column}] $x1

# packet stream in the band below the SRAM row, east pins at the west pins' offsets
set sram_height [expr {[[[ord::get_db] findMaster fakeram_256x64] getHeight] / double($unit)}]
set top [expr {$core_y1 - $sram_height - 2.0}]
set pitch 0.48
set names [concat [bits data 31 0] valid start end]
set index 0
foreach name $names {
  set y [expr {$top - $index * $pitch}]
  side_pin cfg_in_$name west $y
  side_pin cfg_out_$name east $y
  incr index
}
