source [file join [file dirname [info script]] floorplan_check.tcl]

set block [ord::get_db_block]
set problems {}

# legal placement
if {[catch {check_placement -verbose} message]} {
  lappend problems "placement: $message"
}

# every constraint matches an object and every endpoint is constrained
set sdc_text [with_output_to_variable text {read_sdc $::env(LAYOUT_SDC)}]
foreach line [split $text "\n"] {
  if {[string match *WARNING* $line] || [string match *ERROR* $line]} {
    lappend problems "constraints: $line"
  }
}
estimate_parasitics -placement
set setup_text [with_output_to_variable text {check_setup -verbose}]
foreach line [split $text "\n"] {
  if {[string match Warning* $line] || [string match *WARNING* $line]} {
    lappend problems "timing setup: $line"
  }
}

# eight chains within one flip-flop of each other, each traced back from
# scan_out through buffers and its scan_en gate to scan_in
proc driver_through_buffers {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list $net $driver]
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]] && ![string match scan_out_gate_* [$inst getName]]} {
      return [list $net $driver]
    }
    set net [[$inst findITerm A] getNet]
  }
}

set lengths {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set length 0
  while {1} {
    lassign [driver_through_buffers $net] net driver
    if {$driver eq "" || ![string match SDFHx1_* [[[$driver getInst] getMaster] getName]] || $length > 100000} {
      break
    }
    incr length
    set net [[[$driver getInst] findITerm SI] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  if {$net eq "NULL" || [$block findBTerm "scan_in\[$chain\]"] ni [$net getBTerms]} {
    lappend problems "scan chain $chain does not start at scan_in\[$chain\]"
  }
  lappend lengths $length
}
set lengths [lsort -integer $lengths]
if {[lindex $lengths end] - [lindex $lengths 0] > 1} {
  lappend problems "scan chains unbalanced: $lengths"
}

if {[llength $problems]} {
  foreach problem [lrange $problems 0 49] {
    puts "place check: $problem"
  }
  error "place check failed: [llength $problems] problems"
}
puts "place check: placement legal, constraints matched, endpoints constrained, chains $lengths"
report_worst_slack -max -digits 1
report_tns -digits 1
