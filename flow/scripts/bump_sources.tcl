# feed points of the supply analysis under an assumed bump array
#
# Each bump is a square pad that lands on every M9 strap of its net whose
# centre line lies within half a pad of the bump centre. Where the pad covers
# the strap, the feed is taken at three points: the middle of the covered
# length and 2 um inside either end of it (6 um either side of the centre for
# a pad that lies wholly on the strap).

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "bump_sources: $name is not set"
    exit 1
  }
  return $::env($name)
}

# layout
set lef_dir [need FLOW_HOME]/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x64.lef
read_lef $lef_dir/fakeram7_128x64.lef
read_def [need BUMP_DEF]
set block [ord::get_db_block]
set unit [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / $unit}]
set die_height [expr {[$die yMax] / $unit}]

# array: each rail's bumps at pitch in x and y, the ground bumps half a pitch
# east of the supply bumps unless BUMP_X_VSS places them on their own
set pitch [need BUMP_PITCH]
set pad [need BUMP_PAD]
set bump_y [need BUMP_Y]
set columns [dict create VDD [need BUMP_X] VSS [expr {[need BUMP_X] + $pitch / 2.0}]]
if {[info exists ::env(BUMP_X_VSS)] && $::env(BUMP_X_VSS) ne ""} {
  dict set columns VSS $::env(BUMP_X_VSS)
}
set half [expr {$pad / 2.0}]
set inset 2.0

# M9 straps by net
set layer [[ord::get_db_tech] findLayer M9]
set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    puts stderr "bump_sources: no net $net_name"
    exit 1
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} {
        continue
      }
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
      dict lappend straps $net_name [list $x [expr {[$box yMin] / $unit}] [expr {[$box yMax] / $unit}]]
    }
  }
  if {[llength [dict get $straps $net_name]] == 0} {
    puts stderr "bump_sources: net $net_name has no M9 strap"
    exit 1
  }
}

# bump centres over the die, and the feed points under each
set output [open [need BUMP_OUT] w]
puts $output [format "# bumps every %g um per rail on %g um pads, VDD at x = %g um, VSS at x = %g um, rows at y = %g um, modulo %g" \
  $pitch $pad [expr {fmod([dict get $columns VDD], $pitch)}] [expr {fmod([dict get $columns VSS], $pitch)}] \
  [expr {fmod($bump_y, $pitch)}] $pitch]
foreach net_name {VDD VSS} {
  set first_x [expr {fmod([dict get $columns $net_name], $pitch) - $pitch}]
  set first_y [expr {fmod($bump_y, $pitch) - $pitch}]
  set points {}
  set bumps 0
  for {set centre_x $first_x} {$centre_x < $die_width + $pitch} {set centre_x [expr {$centre_x + $pitch}]} {
    for {set centre_y $first_y} {$centre_y < $die_height + $pitch} {set centre_y [expr {$centre_y + $pitch}]} {
      set landed 0
      foreach strap [dict get $straps $net_name] {
        lassign $strap x bottom top
        if {abs($x - $centre_x) > $half} {
          continue
        }
        set low [expr {max($centre_y - $half, $bottom)}]
        set high [expr {min($centre_y + $half, $top)}]
        if {$high <= $low} {
          continue
        }
        set landed 1
        set middle [expr {($low + $high) / 2.0}]
        if {$high - $low > 2 * $inset} {
          set ys [list [expr {$low + $inset}] $middle [expr {$high - $inset}]]
        } else {
          set ys [list $middle]
        }
        foreach y $ys {
          lappend points [format {["M9", %.2f, %.2f]} $x $y]
        }
      }
      incr bumps $landed
    }
  }
  puts $output "# $net_name: $bumps bumps land, [llength $points] points"
  puts $output "sources.$net_name = \["
  foreach point $points {
    puts $output "  $point,"
  }
  puts $output "\]"
}
close $output
