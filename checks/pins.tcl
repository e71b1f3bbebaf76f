source [file join [file dirname [info script]] common.tcl]

set block [read_layout [need_env CHECK_DEF]]
set die [$block getDieArea]

proc pin_place {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    return {}
  }
  set shapes [[lindex $bpins 0] getBoxes]
  if {[llength $shapes] != 1} {
    return {}
  }
  set shape [lindex $shapes 0]
  set y [um [expr {([$shape yMin] + [$shape yMax]) / 2.0 - [$die yMin]}]]
  set height [um [expr {[$shape yMax] - [$shape yMin]}]]
  set x [um [expr {([$shape xMin] + [$shape xMax]) / 2.0 - [$die xMin]}]]
  return [list $y [[$shape getTechLayer] getName] $height $x]
}

set pairs 0
set mismatches 0
set names {}
foreach bterm [$block getBTerms] {
  if {[string match cfg_in_* [$bterm getName]] || [string match cfg_out_* [$bterm getName]]} {
    lappend names [$bterm getName]
  }
}
set names [lsort -dictionary $names]

puts [format "  %-18s %9s %5s %8s   %-19s %9s %5s %8s" west "y um" layer "x um" east "y um" layer "x um"]
foreach west_name $names {
  if {![string match cfg_in_* $west_name]} {
    continue
  }
  set east_name [string map {cfg_in_ cfg_out_} $west_name]
  set west [pin_place [$block findBTerm $west_name]]
  set east_bterm [$block findBTerm $east_name]
  set east [expr {$east_bterm eq "NULL" ? {} : [pin_place $east_bterm]}]
  incr pairs
  if {$west eq {} || $east eq {}} {
    incr mismatches
    puts "  $west_name / $east_name: missing or not one shape  MISMATCH"
    continue
  }
  lassign $west west_y west_layer west_height west_x
  lassign $east east_y east_layer east_height east_x
  set same [expr {abs($west_y - $east_y) < 0.0005 && $west_layer eq $east_layer && abs($west_height - $east_height) < 0.0005}]
  if {!$same} {
    incr mismatches
  }
  puts [format "  %-18s %9.3f %5s %8.3f   %-19s %9.3f %5s %8.3f  %s" \
    $west_name $west_y $west_layer $west_x $east_name $east_y $east_layer $east_x [expr {$same ? "" : "MISMATCH"}]]
}
foreach east_name $names {
  if {[string match cfg_out_* $east_name] && [$block findBTerm [string map {cfg_out_ cfg_in_} $east_name]] eq "NULL"} {
    incr mismatches
    puts "  $east_name has no west partner  MISMATCH"
  }
}

check "packet pin offsets" [expr {$pairs == 35 && $mismatches == 0}] \
  "$mismatches of $pairs cfg_in/cfg_out pairs differ in y offset, layer or width (35 pairs expected)"
check_finish "west and east packet pins [expr {$mismatches ? "differ" : "match"}]"
