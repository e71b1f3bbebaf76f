set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($unit)}]
set core_x1 [expr {[$core xMax] / double($unit)}]
set core_y1 [expr {[$core yMax] / double($unit)}]

# history SRAMs by lane index, the state SRAM by its master
set history {}
set state {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x64" && [regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    dict set history $lane $inst
  } elseif {$master eq "fakeram7_128x64"} {
    lappend state $inst
  }
}
if {[dict size $history] != 4 || [llength $state] != 1} {
  error "expected four history SRAMs and one state SRAM, found [dict size $history] and [llength $state]"
}

# one row against the north edge, the outer two flush with the core edges and
# four equal gaps; the western three face east and the eastern two face west
set row [list [dict get $history 0] MY [dict get $history 1] MY [lindex $state 0] MY \
             [dict get $history 2] R0 [dict get $history 3] R0]
set widths 0.0
foreach {inst orientation} $row {
  set widths [expr {$widths + [[$inst getMaster] getWidth] / double($unit)}]
}
set gap [expr {($core_x1 - $core_x0 - $widths) / 4}]

set x $core_x0
set index 0
foreach {inst orientation} $row {
  set width [expr {[[$inst getMaster] getWidth] / double($unit)}]
  set height [expr {[[$inst getMaster] getHeight] / double($unit)}]
  if {$index == 4} {
    set x [expr {$core_x1 - $width}]
  }
  set x [expr {round($x * $unit) / double($unit)}]
  place_macro -macro_name [$inst getName] -location [list $x [expr {$core_y1 - $height}]] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set x [expr {$x + $width + $gap}]
  incr index
}
puts [format "SRAM row: gap %.2f um" $gap]
