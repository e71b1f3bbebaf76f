set check_failures {}
set check_count 0

proc check {item ok figure} {
  global check_failures check_count
  incr check_count
  if {$ok} {
    puts "  pass  $item: $figure"
  } else {
    puts "  FAIL  $item: $figure"
    lappend check_failures $item
  }
}

proc check_name {} {
  return [file rootname [file tail [info script]]]
}

proc check_abort {message} {
  set check_name [check_name]
  puts "FAIL $check_name: $message"
  exit 1
}

proc check_finish {summary} {
  global check_failures check_count
  set check_name [check_name]
  if {$check_count == 0} {
    check_abort "nothing was checked"
  }
  if {[llength $check_failures] > 0} {
    puts "FAIL $check_name: [llength $check_failures] of $check_count items failed ([join $check_failures {, }]); $summary"
    exit 1
  }
  puts "PASS $check_name: $check_count items; $summary"
  exit 0
}

proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    check_abort "$name is not set"
  }
  return $::env($name)
}

proc need_file {path} {
  if {![file readable $path]} {
    check_abort "cannot read $path"
  }
  return $path
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDefUnits]}]
}

# layout views from the platform, plus any the flow adds in CHECK_LEFS
proc read_layout {def} {
  set lef_dir [need_env FLOW_HOME]/platforms/asap7/lef
  set lefs [list $lef_dir/asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    lappend lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  lappend lefs $lef_dir/fakeram_256x64.lef $lef_dir/fakeram7_128x64.lef
  if {[info exists ::env(CHECK_LEFS)]} {
    lappend lefs {*}$::env(CHECK_LEFS)
  }
  foreach lef $lefs {
    if {[catch {read_lef [need_file $lef]} message]} {
      check_abort "cannot read $lef: $message"
    }
  }
  if {[catch {read_def [need_file $def]} message]} {
    check_abort "cannot read $def: $message"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    check_abort "$def holds no instances"
  }
  return $block
}

# last assignment of a make variable in the flow's settings files
proc flow_setting {name} {
  set value ""
  set files [need_env FLOW_SETTINGS]
  foreach path $files {
    set channel [open [need_file $path]]
    foreach line [split [read $channel] "\n"] {
      if {[regexp "^\\s*(?:export\\s+)?$name\\s*\[:?+\]?=\\s*(\\S+)" $line -> found]} {
        set value $found
      }
    }
    close $channel
  }
  return $value
}

# physical-only cells that hold no logic
proc is_physical_only {master_name} {
  return [regexp {^(TAPCELL|FILLER|FILLERxp5|DECAP)} $master_name]
}

# cell and SRAM timing views of one corner (SS, TT or FF), every threshold flavour
proc read_corner_libs {corner} {
  set lib_dir [need_env FLOW_HOME]/platforms/asap7/lib/NLDM
  set stamps {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
  foreach vt {L R SL} {
    foreach {group stamp} $stamps {
      set path [glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_${stamp}.lib*]
      if {[llength $path] != 1} {
        check_abort "no $group ${vt}VT library for $corner"
      }
      read_liberty [lindex $path 0]
    }
  }
  foreach macro {fakeram_256x64 fakeram7_128x64} {
    read_liberty [need_file $lib_dir/$macro.lib]
  }
}

# one-input, one-output cells: buffers and inverters
proc is_repeater {master} {
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![$master isBlock]}]
}

# cells that invert, for the polarity of scan enables and chains: INV* unless
# CHECK_INVERTERS names the patterns, as a grade whose repair puts clock
# inverters (CKINVDC*) on data nets does
proc is_inverter {master_name} {
  set patterns {INV*}
  if {[info exists ::env(CHECK_INVERTERS)] && $::env(CHECK_INVERTERS) ne ""} {
    set patterns $::env(CHECK_INVERTERS)
  }
  foreach pattern $patterns {
    if {[string match $pattern $master_name]} {
      return 1
    }
  }
  return 0
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
