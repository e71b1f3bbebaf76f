# core outline from the netlist, unless the outline is frozen in the settings
if {![info exists ::env(CORE_AREA)] || $::env(CORE_AREA) eq ""} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_master [$db findMaster SDFHx1_ASAP7_75t_R]

  # flip-flops are counted at the size of the scan flip-flop that replaces them
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match DFFHQN* [$master getName]]} {
      set master $scan_master
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set area [expr {$area / pow([$block getDbUnitsPerMicron], 2)}]

  # rows of 0.27 um and M4 tracks of 0.048 um meet every 2.16 um, so the core's
  # edges sit on that grid and an SRAM flush with the upper edge has its pins
  # on track; the die, margins included, has the aspect ratio
  set step 2.16
  set margin $step
  set ratio $::env(FLOORPLAN_ASPECT)
  set core_area [expr {$area / $::env(FLOORPLAN_UTILIZATION)}]
  set linear [expr {2 * $margin * ($ratio - 1)}]
  set height [expr {(sqrt($linear * $linear + 4 * $ratio * $core_area) - $linear) / (2 * $ratio)}]
  set height [expr {round($height / $step) * $step}]
  set width [expr {$ratio * ($height + 2 * $margin) - 2 * $margin}]
  set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
  set ::env(DIE_AREA) [list 0 0 [expr {2 * $margin + $width}] [expr {2 * $margin + $height}]]
  puts [format "outline: cells and macros %.0f um2, core %.2f x %.2f um" $area $width $height]
}

# the stock floorplan step sizes cells for setup before any stage has read the
# don't-use list, so the list is set here when the settings ask for it
if {$::env(FLOORPLAN_DONT_USE)} {
  set_dont_use $::env(DONT_USE_CELLS)
}
