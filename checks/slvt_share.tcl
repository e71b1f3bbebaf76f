source [file join [file dirname [info script]] common.tcl]

set block [read_layout [need_env CHECK_DEF]]
set limit 35.0

# cells that hold logic; taps, fill and decap are left out of the count
foreach flavour {SL L R other} {
  set count($flavour) 0
}
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [is_physical_only [$master getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    incr count($flavour)
  } else {
    incr count(other)
  }
}
set total [expr {$count(SL) + $count(L) + $count(R) + $count(other)}]
if {$total == 0} {
  check_abort "no standard cells"
}

set share [expr {100.0 * $count(SL) / $total}]
check "placed cells" [expr {$unplaced == 0}] "$unplaced of $total standard cells unplaced"
check "SLVT share" [expr {$share <= $limit}] \
  [format "%d SLVT of %d cells, %.1f%% (at most %.0f%%); LVT %d, RVT %d, other %d" \
    $count(SL) $total $share $limit $count(L) $count(R) $count(other)]
check_finish [format "SLVT %.1f%%" $share]
