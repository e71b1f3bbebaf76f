# insertion delay and skew at every clock sink of clk at the slow corner:
# register clock pins and the SRAM clock pins; clock gates are no sinks
foreach lef $::env(CLOCK_REPORT_LEFS) {
  read_lef $lef
}
foreach library $::env(CLOCK_REPORT_LIBS) {
  read_liberty $library
}
read_db $::env(CLOCK_REPORT_ODB)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_REPORT_SDC)
set_propagated_clock [all_clocks]
source $::env(CLOCK_REPORT_RC)
estimate_parasitics -placement

set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)

# a sink's latency is the mean of its early and late rising arrival, so that
# the derates do not count as skew
set sinks {}
foreach pin [all_registers -clock_pins] {
  set cell [[$pin instance] cell]
  if {[string match ICG* [get_name $cell]]} {
    continue
  }
  set text [with_output_to_variable report {report_arrival -digits 3 $pin}]
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  dict set sinks [get_full_name $pin] [expr {($early + $late) / 2}]
}
if {[dict size $sinks] == 0} {
  error "no clock sinks found"
}

set macros 0
set order [lsort -real -stride 2 -index 1 $sinks]
lassign [lrange $order 0 1] first_pin first_latency
lassign [lrange $order end-1 end] last_pin last_latency
foreach {pin latency} $sinks {
  if {[string match *u_ram/clk $pin]} {
    puts [format "clock report: SRAM %s %.1f ps" $pin $latency]
    incr macros
  }
}
set skew [expr {$last_latency - $first_latency}]
puts [format "clock report: %d sinks (%d SRAM clock pins), insertion %.1f to %.1f ps, skew %.1f ps" \
  [dict size $sinks] $macros $first_latency $last_latency $skew]
puts "clock report: earliest $first_pin, latest $last_pin"

set failures {}
if {$last_latency > $insertion_limit} {
  lappend failures [format "insertion %.1f ps over %s ps" $last_latency $insertion_limit]
}
if {$skew > $skew_limit} {
  lappend failures [format "skew %.1f ps over %s ps" $skew $skew_limit]
}
if {$macros != 5} {
  lappend failures "$macros SRAM clock pins among the sinks, 5 expected"
}
if {[llength $failures]} {
  error "clock report failed: [join $failures {, }]"
}
puts "clock report: within $insertion_limit ps insertion and $skew_limit ps skew"
