# cells, flip-flops and clock gates of each unit in a flat netlist whose cell
# names begin with their instance path
/^  [A-Za-z0-9_]+ [^ ]+ +\($/ {
  name = $2
  sub(/^\\/, "", name)
  unit = "top level"
  if (match(name, /^g_lane\[[0-9]+\]\.u_[a-z]+/) || match(name, /^u_[a-z]+/)) {
    unit = substr(name, RSTART, RLENGTH)
  }
  cells[unit]++
  if ($1 ~ /^(DFF|SDF)/) flops[unit]++
  if ($1 ~ /^ICG/) gates[unit]++
  total++
}
END {
  printf "%-18s %7s %7s %6s\n", "unit", "cells", "flops", "gates"
  for (unit in cells) {
    printf "%-18s %7d %7d %6d\n", unit, cells[unit], flops[unit], gates[unit]
  }
  printf "%-18s %7d\n", "total", total
}
