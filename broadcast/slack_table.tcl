source [file join [file dirname [info script]] .. checks common.tcl]

set corner [need_env SLACK_CORNER]
set reach [need_file [need_env SLACK_REACH]]
set out [need_env SLACK_OUT]

suppress_message STA 1212
read_corner_libs $corner
read_layout [need_env SLACK_DEF]
read_spef [need_file [need_env SLACK_SPEF]]
# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc [need_file [need_env SLACK_SDC]]
set_propagated_clock [all_clocks]

proc worst {kind args} {
  set paths [find_timing_paths -path_delay $kind -group_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return "-"
  }
  return [format %.1f [expr {[[lindex $paths 0] slack] * 1e12}]]
}

# each endpoint of the change, and each existing net that gains a load, by
# its worst setup and hold slack in this corner; a name that the layout lacks
# reads as absent
set channel [open $out w]
puts $channel "kind\tname\tterm\tsetup_ps\thold_ps"
set rows 0
foreach line [split [read [open $reach]] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line "\t"] kind name term
  if {$kind eq "endpoint"} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] == 0} {
      puts $channel "endpoint\t$name\t-\tabsent\tabsent"
      continue
    }
    puts $channel "endpoint\t$name\t-\t[worst max -to $pin]\t[worst min -to $pin]"
  } else {
    set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $net] == 0} {
      puts $channel "net\t$name\t$term\tabsent\tabsent"
      continue
    }
    puts $channel "net\t$name\t$term\t[worst max -through $net]\t[worst min -through $net]"
  }
  incr rows
}
close $channel
if {$rows == 0} {
  check_abort "$reach names nothing"
}
puts "slack table: $rows rows at $corner in $out"
