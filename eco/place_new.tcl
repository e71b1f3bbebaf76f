source [file join [file dirname [info script]] start_cells.tcl]
read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]

set start_cells [read_start_cells $::env(ECO_START_DUMP)]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

# the placer spreads the new gates over the free rows while the start cells and
# the new flip-flops on their clock leaves are held. Placed by the mean of their
# neighbours alone, the copied read mux filled every site around the packet
# registers, and detailed routing ended with 7,387 violations.
set locked [lock_start_cells $block $start_cells]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend flops $inst
  }
}
global_placement -incremental -density $::env(ECO_PLACE_DENSITY) -skip_io -keep_resize_below_overflow 0
foreach inst $flops {
  $inst setPlacementStatus PLACED
}
detailed_placement
release_start_cells $locked
check_placement -verbose

# every start cell must stand where it stood
set moved {}
set shift 0
set new 0
set start_names [dict create]
foreach name $start_cells {
  dict set start_names $name 1
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    continue
  }
  lassign [dict get $before $name] x y
  lassign [$inst getLocation] new_x new_y
  if {[dict exists $start_names $name]} {
    if {$x != $new_x || $y != $new_y} {
      lappend moved $name
    }
  } else {
    incr new
    set shift [expr {max($shift, abs($new_x - $x) + abs($new_y - $y))}]
  }
}
if {[llength $moved]} {
  error "start cells moved: [lrange $moved 0 9]"
}
puts "place: $new new cells legalised, largest shift [format %.2f [expr {$shift / double([$block getDbUnitsPerMicron])}]] um, no start cell moved"
write_db $::env(ECO_ODB)
