# hand-off views of one corner; a session of its own for each, so that no
# corner's delays leak into another's model
set corner $::env(VIEW_CORNER)
set out $::env(VIEW_DIR)

foreach lef $::env(VIEW_LEFS) {
  read_lef $lef
}
foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_ODB)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# the shift models are timed on the parasitics that the functional session of
# the same corner extracted, and are named apart from the functional ones
set mode func
if {[info exists ::env(VIEW_MODE)]} {
  set mode $::env(VIEW_MODE)
}
if {$mode eq "func"} {
  set name osnr_monitor_$corner
  extract_parasitics -ext_model_file $::env(VIEW_RC_RULES)
  write_spef $out/osnr_monitor_$corner.spef
} else {
  set name osnr_monitor_${mode}_$corner
}
read_spef $out/osnr_monitor_$corner.spef

# the models carry nominal delays, since the chip applies its own derates to
# every instance it times
unset_timing_derate
set model $out/$name.lib
write_timing_model -library_name $name -cell_name osnr_monitor $model
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# clock pulse width without the common path's pessimism. The timer's pulse
# width check keeps the whole early to late spread of the tree, though both
# edges of a pulse reach a sink down the same path, so that spread is taken
# off each sink's slack here, as for a setup or hold check.
set clock [lindex [all_clocks] 0]
set half_period [expr {[get_property $clock period] / 2.0}]
file mkdir $out/pulse_width
set pulse_report $out/pulse_width/[string map {osnr_monitor_ {}} $name].rpt
report_check_types -min_pulse_width -max_count 1000000 -no_line_splits -digits 3 > $pulse_report
set channel [open $pulse_report]
set lines [split [read $channel] "\n"]
close $channel

set worst [dict create high {} low {}]
set credited [dict create high {} low {}]
foreach line $lines {
  if {[regexp {^\s*$|^\s*Required\s+Actual$|^Pin\s+Width\s+Width\s+Slack$|^-+$} $line]} {
    continue
  }
  if {![regexp {^(\S+) \((high|low)\)\s+(\S+)\s+(\S+)\s+(\S+) \((MET|VIOLATED)\)$} $line -> name pulse required actual slack]} {
    error "unparsed pulse width line: $line"
  }
  set pin [get_pins $name]
  foreach edge {rise fall} {
    set late($edge) [get_property $pin arrival_max_$edge]
    set early($edge) [get_property $pin arrival_min_$edge]
  }

  # the width again from the arrivals, so that a check that already holds a credit stops the run
  if {$pulse eq "high"} {
    set width [expr {$early(fall) - $late(rise)}]
  } else {
    set width [expr {$early(rise) + 2.0 * $half_period - $late(fall)}]
  }
  if {abs($width - $actual) > 0.01} {
    error "$name ($pulse): width $width from the arrivals, $actual in the check"
  }

  set spread [expr {min($late(rise) - $early(rise), $late(fall) - $early(fall))}]
  if {[dict get $worst $pulse] eq "" || $slack < [dict get $worst $pulse]} {
    dict set worst $pulse $slack
  }
  set slack [expr {$slack + $spread}]
  if {[dict get $credited $pulse] eq "" || $slack < [dict get $credited $pulse]} {
    dict set credited $pulse $slack
  }
}

# shift the clock pin's pulse width tables by the credit of each pulse
set channel [open $model]
set text [read $channel]
close $channel
set clock_pin [get_full_name [lindex [get_property $clock sources] 0]]
set start [string first "pin(\"$clock_pin\") \{" $text]
if {$start >= 0} {
  set start [string first "timing_type : min_pulse_width;" $text $start]
}
if {$start < 0} {
  error "no min_pulse_width on pin $clock_pin in $model"
}
foreach {pulse group} {high rise_constraint low fall_constraint} {
  if {[dict get $worst $pulse] eq ""} {
    error "no $pulse pulse width check in $pulse_report"
  }
  set credit [expr {[dict get $credited $pulse] - [dict get $worst $pulse]}]
  set pattern [format {%s\(\w+\) \{\s*values\("([^"]+)"\);} $group]
  if {![regexp -start $start -indices $pattern $text -> range]} {
    error "no $group in the pulse width of $clock_pin in $model"
  }
  set values {}
  foreach value [split [string range $text {*}$range] ,] {
    lappend values [format %.2f [expr {$value - $credit}]]
  }
  set text [string replace $text {*}$range [join $values ,]]
  puts [format "pulse width %s: worst slack %.2f, %.2f without the common path's pessimism, credit %.2f" \
    $pulse [dict get $worst $pulse] [dict get $credited $pulse] $credit]
}
set channel [open $model w]
puts -nonewline $channel $text
close $channel

if {$mode eq "func" && $corner eq "SS"} {
  # two abstracts, joined into the hand-off LEF by abstract_obs.py: one with
  # every used layer blocked, one with the block's own shapes for M7
  file mkdir $out/abstract
  write_abstract_lef -bloat_occupied_layers $out/abstract/blanket.lef
  write_abstract_lef $out/abstract/detail.lef
  # taps, fill and decap carry no logic
  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/osnr_monitor.v
}
