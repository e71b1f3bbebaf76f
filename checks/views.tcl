source [file join [file dirname [info script]] common.tcl]

set view [need_env CHECK_VIEW]
set work [need_env CHECK_WORK]
set netlist_record [file join $work netlist.txt]
lassign [need_env CHECK_DIE] die_x0 die_y0 die_x1 die_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]

# the platform's SIMPLE libraries carry timing groups on output pins, which
# every session that reads them reports
set known_messages {
  {^Warning 1212: \S+/platforms/asap7/lib/NLDM/asap7sc7p5t_SIMPLE_S?[LR]VT_(SS|TT|FF)_nldm_\d+\.lib(\.gz)? line \d+, timing group from output port\.$}
  {^\[INFO ODB-0227\] LEF file: \S+, created \d+ (layers, \d+ vias|library cells)$}
}

proc capture {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  return [list $code $message $text]
}

proc details {lines {limit 8}} {
  foreach line [lrange $lines 0 [expr {$limit - 1}]] {
    puts "        $line"
  }
  if {[llength $lines] > $limit} {
    puts "        ... and [expr {[llength $lines] - $limit}] more"
  }
}

# a read passes when it raised no error and printed only known messages
proc judge_read {item result figure} {
  global known_messages
  lassign $result code message text
  set known 0
  set unexpected {}
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    set matched 0
    foreach pattern $known_messages {
      if {[regexp $pattern $line]} {
        set matched 1
        break
      }
    }
    if {$matched} {
      incr known
    } else {
      lappend unexpected $line
    }
  }
  if {$code != 0} {
    lappend unexpected "error: $message"
  }
  if {$known > 0} {
    append figure ", $known known reader messages"
  }
  if {[llength $unexpected] > 0} {
    append figure ", [llength $unexpected] unexpected messages"
  }
  check $item [expr {[llength $unexpected] == 0}] $figure
  details $unexpected
  return [expr {$code == 0}]
}

proc direction_name {direction} {
  return [string map {bidirect inout INPUT input OUTPUT output INOUT inout} $direction]
}

# ports and cell counts that the netlist session leaves for the others
proc netlist_ports {} {
  global netlist_record
  if {![file readable $netlist_record]} {
    return {}
  }
  set ports {}
  set channel [open $netlist_record]
  foreach line [split [read $channel] "\n"] {
    if {[lindex $line 0] eq "port"} {
      dict set ports [lindex $line 1] [lindex $line 2]
    }
  }
  close $channel
  return $ports
}

proc compare_ports {item found} {
  set expected [netlist_ports]
  if {[dict size $expected] == 0} {
    check $item 0 "no port list from the netlist session"
    return
  }
  set missing {}
  set extra {}
  set turned {}
  dict for {name direction} $expected {
    if {![dict exists $found $name]} {
      lappend missing $name
    } elseif {[dict get $found $name] ne $direction} {
      lappend turned "$name [dict get $found $name], netlist $direction"
    }
  }
  dict for {name direction} $found {
    if {![dict exists $expected $name]} {
      lappend extra $name
    }
  }
  set counts {}
  foreach direction {input output inout} {
    set count [llength [lsearch -all -exact [dict values $found] $direction]]
    if {$count > 0} {
      lappend counts "$count $direction"
    }
  }
  check $item [expr {[llength $missing] + [llength $extra] + [llength $turned] == 0}] \
    "[dict size $found] pins ([join $counts {, }]) against [dict size $expected] netlist ports,\
     [llength $missing] missing, [llength $extra] extra, [llength $turned] of another direction"
  details [concat [lmap name $missing {string cat "missing " $name}] \
    [lmap name $extra {string cat "extra " $name}] $turned]
}

# the netlist with the cell and SRAM Liberty of one corner
proc read_netlist {corner netlist} {
  set result [capture {
    read_corner_libs $corner
    read_verilog $netlist
    link_design osnr_monitor
  }]
  set instances [llength [get_cells -quiet *]]
  return [judge_read "$corner netlist linked" $result "[file tail $netlist] on the $corner cell and SRAM Liberty, $instances instances"]
}

switch $view {
  netlist {
    set netlist [need_file [need_env CHECK_NETLIST]]
    set corner [need_env CHECK_CORNER]
    if {![read_netlist $corner $netlist]} {
      check_finish "netlist not linked"
    }

    # cells by master
    set masters [dict create]
    foreach cell [get_cells *] {
      dict incr masters [get_property $cell ref_name]
    }
    set unresolved {}
    set physical {}
    set sram 0
    set by_flavour [dict create R 0 L 0 SL 0]
    dict for {master count} $masters {
      if {[llength [get_lib_cells -quiet */$master]] == 0} {
        lappend unresolved "$master ($count)"
      } elseif {[is_physical_only $master]} {
        lappend physical "$master ($count)"
      } elseif {[string match fakeram* $master]} {
        incr sram $count
      } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
        dict incr by_flavour $flavour $count
      }
    }
    set total [llength [get_cells *]]
    check "netlist cells resolved" [expr {[llength $unresolved] == 0}] \
      "$total instances of [dict size $masters] masters, [llength $unresolved] masters without a Liberty cell"
    details $unresolved
    check "netlist logic only" [expr {[llength $physical] == 0}] \
      "$sram SRAM macros, [dict get $by_flavour R] RVT, [dict get $by_flavour L] LVT and [dict get $by_flavour SL] SLVT cells,\
       [llength $physical] tap, fill or decap masters"
    details $physical

    set channel [open $netlist_record w]
    set directions [dict create]
    foreach port [get_ports *] {
      set direction [direction_name [get_property $port direction]]
      puts $channel [list port [get_full_name $port] $direction]
      dict incr directions $direction
    }
    dict for {master count} $masters {
      puts $channel [list cell $master $count]
    }
    close $channel
    set counts [lmap {direction count} $directions {string cat "$count $direction"}]
    check "netlist ports" [expr {[llength [get_ports *]] > 0 && [llength [get_ports -quiet clk]] == 1}] \
      "[llength [get_ports *]] ports ([join $counts {, }]), [llength [get_nets *]] nets"
    check_finish "netlist [file tail $netlist]"
  }

  spef {
    set corner [need_env CHECK_CORNER]
    set spef [need_file [need_env CHECK_SPEF]]
    if {![read_netlist $corner [need_file [need_env CHECK_NETLIST]]]} {
      check_finish "$corner SPEF not read"
    }

    # sections by text, to name the design and count what the reader should find
    set channel [open $spef]
    set design ""
    set sections 0
    while {[gets $channel line] >= 0} {
      if {[string match {\*D_NET *} $line]} {
        incr sections
      } elseif {[regexp {^\*DESIGN\s+"([^"]*)"} $line -> name]} {
        set design $name
      }
    }
    close $channel
    set result [capture {read_spef $spef}]
    judge_read "$corner SPEF read" $result "[file tail $spef], design \"$design\", $sections nets in D_NET sections"
    check "$corner SPEF design" [expr {$design eq "osnr_monitor" && $sections > 0}] \
      "\"$design\" with $sections nets for [llength [get_nets *]] netlist nets"

    # unannotated drivers, split by whether their net has loads
    set result [capture {report_parasitic_annotation -report_unannotated}]
    lassign $result code message text
    set section ""
    set unannotated {}
    set partial {}
    set partial_loads [dict create]
    set unparsed {}
    set totals {}
    foreach line [split $text "\n"] {
      if {[string trim $line] eq ""} {
        continue
      }
      if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
        set section $kind
        dict set totals $kind $count
      } elseif {[regexp {^ (\S+)$} $line -> name] && $section eq "unannotated"} {
        lappend unannotated $name
      } elseif {[regexp {^ (\S+)$} $line -> name] && $section eq "partially unannotated"} {
        lappend partial $name
      } elseif {[regexp {^  (\S+)$} $line] && $section eq "partially unannotated" && [llength $partial] > 0} {
        dict incr partial_loads [lindex $partial end]
      } else {
        lappend unparsed $line
      }
    }
    if {$code != 0} {
      lappend unparsed "error: $message"
    }
    if {![dict exists $totals unannotated] || ![dict exists $totals "partially unannotated"]
        || [dict get $totals unannotated] != [llength $unannotated]
        || [dict get $totals "partially unannotated"] != [llength $partial]} {
      lappend unparsed "driver counts do not match the lists"
    }
    set loaded {}
    set loadless {}
    foreach name $unannotated {
      # brackets in a name are literal to the reader's object queries
      set pins [get_pins -quiet $name]
      if {[llength $pins] > 0} {
        set net [get_nets -quiet -of_objects $pins]
        # an output pin that the netlist leaves open has no net, and no loads
        if {$net eq "NULL" || [llength $net] == 0} {
          lappend loadless $name
          continue
        }
      } else {
        set net [get_nets -quiet $name]
      }
      if {[llength $net] != 1} {
        lappend loaded "$name (no net found)"
        continue
      }
      set others [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1}]
      if {$others > 0} {
        lappend loaded "$name ($others loads)"
      } else {
        lappend loadless $name
      }
    }
    check "$corner SPEF annotation" [expr {[llength $unparsed] == 0 && [llength $loaded] == 0 && [llength $partial] == 0}] \
      "[llength $loaded] drivers with loads unannotated, [llength $partial] partially annotated"
    details [concat $unparsed $loaded [lmap name $partial {
      string cat "partial $name, " [expr {[dict exists $partial_loads $name] ? [dict get $partial_loads $name] : 0}] " loads unannotated"
    }]]
    # a net whose only pin is its driver is left out of the SPEF, and no path
    # runs through it, so it is counted here rather than failed
    check "$corner SPEF driver-only nets" [expr {[llength $unparsed] == 0}] \
      "[llength $loadless] drivers without loads have no parasitics ([join [lsort -unique [lmap name $loadless {lindex [split $name /] end}]] {, }] pins)"
    details $loadless 4
    check_finish "$corner SPEF [file tail $spef]"
  }

  liberty {
    set corner [need_env CHECK_CORNER]
    set mode [need_env CHECK_MODE]
    set label [expr {$mode eq "func" ? $corner : "$corner $mode"}]
    set liberty [need_file [need_env CHECK_LIBERTY]]
    set result [capture {read_liberty $liberty}]
    if {![judge_read "$label Liberty read" $result [file tail $liberty]]} {
      check_finish "$label Liberty not read"
    }
    set libraries [get_libs *]
    set cells [get_lib_cells -quiet */*]
    set expected_library [need_env CHECK_LIBRARY]
    check "$label Liberty cell" [expr {[llength $libraries] == 1 && [llength $cells] == 1
                                       && [get_name [lindex $libraries 0]] eq $expected_library
                                       && [get_name [lindex $cells 0]] eq "osnr_monitor"}] \
      "[llength $libraries] library ([join [lmap library $libraries {get_name $library}] {, }], $expected_library expected),\
       [llength $cells] cell ([join [lmap cell $cells {get_name $cell}] {, }])"
    if {[llength $cells] != 1} {
      check_finish "$label Liberty holds no single cell"
    }
    set cell [lindex $cells 0]
    set library_name [get_name [lindex $libraries 0]]

    set pins [dict create]
    foreach pin [get_lib_pins $library_name/[get_name $cell]/*] {
      if {[$pin is_bus] || [$pin is_pwr_gnd]} {
        continue
      }
      dict set pins [get_name $pin] [direction_name [get_property $pin direction]]
    }
    compare_ports "$label Liberty pins" $pins

    # arc sets by role. Avoid full_name on a clock tree arc set, whose from pin
    # is null, because it crashes the reader.
    set setup {}
    set hold {}
    set clock_to_output {}
    set other {}
    foreach arc_set [$cell timing_arc_sets] {
      set to [$arc_set to]
      set to_name [expr {$to eq "NULL" ? "" : [$to name]}]
      switch -- [$arc_set role] {
        setup {lappend setup $to_name}
        hold {lappend hold $to_name}
        "Reg Clk to Q" {lappend clock_to_output $to_name}
        default {lappend other [$arc_set role]}
      }
    }
    # in the functional models scan_en is held low and scan_out is tied low, so
    # neither has an arc; the shift models must time every port
    set excepted [expr {$mode eq "func" ? {scan_en scan_out} : {}}]
    set bare {}
    dict for {name direction} $pins {
      set base [regsub {\[\d+\]$} $name {}]
      if {$name eq "clk" || $base in $excepted} {
        continue
      }
      if {$direction eq "input" && ($name ni $setup || $name ni $hold)} {
        lappend bare "$name lacks setup or hold"
      } elseif {$direction eq "output" && $name ni $clock_to_output} {
        lappend bare "$name lacks clock to output"
      }
    }
    set others [lmap role [lsort -unique $other] {string cat "[llength [lsearch -all -exact $other $role]] $role"}]
    check "$label Liberty arcs" [expr {[llength $bare] == 0 && [llength $setup] > 0}] \
      "[llength $setup] setup and [llength $hold] hold arcs on [llength [lsort -unique $setup]] inputs,\
       [llength $clock_to_output] clock to output arcs on [llength [lsort -unique $clock_to_output]] outputs,\
       [join $others {, }]; [llength $bare] pins without arcs ([join [concat clk $excepted] {, }] excepted)"
    details $bare
    check_finish "$label Liberty [file tail $liberty]"
  }

  lef {
    set tech_lef [need_env FLOW_HOME]/platforms/asap7/lef/asap7_tech_1x_201209.lef
    set lef [need_file [need_env CHECK_LEF]]
    set result [capture {
      read_lef [need_file $tech_lef]
      read_lef -library $lef
    }]
    if {![judge_read "LEF read" $result "[file tail $lef] on the platform's technology LEF"]} {
      check_finish "LEF not read"
    }
    set db [ord::get_db]
    set units [[$db getTech] getDbUnitsPerMicron]
    set macros {}
    foreach library [$db getLibs] {
      foreach master [$library getMasters] {
        lappend macros $master
      }
    }
    set master [$db findMaster osnr_monitor]
    if {[llength $macros] != 1 || $master eq "NULL"} {
      check "LEF macro" 0 "[llength $macros] macros ([join [lmap macro $macros {$macro getName}] {, }]), one osnr_monitor expected"
      check_finish "LEF holds no single osnr_monitor macro"
    }
    set width [expr {double([$master getWidth]) / $units}]
    set height [expr {double([$master getHeight]) / $units}]
    set same_size [expr {abs($width - $die_width) < 0.0005 && abs($height - $die_height) < 0.0005}]
    set origin [$master getOrigin]
    check "LEF macro" [expr {[$master getType] eq "BLOCK" && $same_size && $origin eq {0 0}}] \
      [format "osnr_monitor, CLASS %s, %.3f x %.3f um against the die's %.3f x %.3f um, origin (%s)" \
        [$master getType] $width $height $die_width $die_height [join $origin {, }]]

    # pins, each with shapes inside the outline
    set signals [dict create]
    set supplies {}
    set shapeless {}
    set outside {}
    set signal_layers [dict create]
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      set shapes 0
      set layers {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          incr shapes
          lappend layers [[$box getTechLayer] getName]
          if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > [$master getWidth] || [$box yMax] > [$master getHeight]} {
            lappend outside $name
          }
        }
      }
      if {$shapes == 0} {
        lappend shapeless $name
      }
      if {[$mterm getSigType] in {POWER GROUND}} {
        lappend supplies "$name [$mterm getSigType] $shapes shapes on [join [lsort -unique $layers] {, }]"
      } else {
        dict set signals $name [direction_name [$mterm getIoType]]
        foreach layer [lsort -unique $layers] {
          dict incr signal_layers $layer
        }
      }
    }
    compare_ports "LEF signal pins" $signals
    check "LEF pin shapes" [expr {[llength $shapeless] == 0 && [llength $outside] == 0}] \
      "[llength $shapeless] pins without a shape, [llength [lsort -unique $outside]] with a shape outside the outline;\
       signal pins by layer: [join [lmap {layer count} $signal_layers {string cat "$count on $layer"}] {, }]"
    details [concat [lmap name $shapeless {string cat "no shape " $name}] [lmap name [lsort -unique $outside] {string cat "outside " $name}]]
    set supply_names [lmap entry $supplies {lindex $entry 0}]
    check "LEF supply pins" [expr {[lsort $supply_names] eq {VDD VSS}}] [join $supplies {; }]

    # obstructions by layer, as area covered over the outline
    set obstruction_count [dict create]
    set obstruction_union [dict create]
    set stray 0
    foreach box [$master getObstructions] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > [$master getWidth] || [$box yMax] > [$master getHeight]} {
        incr stray
      }
      set shape [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[dict exists $obstruction_union $layer]} {
        set shape [odb::orSet [dict get $obstruction_union $layer] $shape]
      }
      dict set obstruction_union $layer $shape
      dict incr obstruction_count $layer
    }
    set polygons [llength [$master getPolygonObstructions]]
    set coverage {}
    set outline_area [expr {double([$master getWidth]) * [$master getHeight]}]
    foreach layer [lsort -dictionary [dict keys $obstruction_union]] {
      set area 0.0
      foreach rectangle [odb::getRectangles [dict get $obstruction_union $layer]] {
        set area [expr {$area + double([$rectangle dx]) * [$rectangle dy]}]
      }
      lappend coverage [format "%s %d shapes, %.1f%% of the outline" $layer [dict get $obstruction_count $layer] \
        [expr {100.0 * $area / $outline_area}]]
    }
    check "LEF obstructions" [expr {$stray == 0}] \
      "[dict size $obstruction_union] layers, $polygons polygons, $stray shapes outside the outline"
    details $coverage 40
    check_finish "LEF [file tail $lef]"
  }

  sdc {
    set mode [need_env CHECK_MODE]
    set sdc [need_file [need_env CHECK_SDC]]

    # the text alone, before it is read
    set sdc_commands {
      current_design set_units set_hierarchy_separator
      create_clock create_generated_clock group_path set_clock_groups set_clock_gating_check
      set_clock_latency set_clock_sense set_sense set_clock_transition set_clock_uncertainty
      set_data_check set_disable_timing set_false_path set_ideal_latency set_ideal_network
      set_ideal_transition set_input_delay set_max_delay set_max_time_borrow set_min_delay
      set_min_pulse_width set_multicycle_path set_output_delay set_propagated_clock
      set_case_analysis set_drive set_driving_cell set_fanout_load set_input_transition set_load
      set_logic_dc set_logic_one set_logic_zero set_max_area set_max_capacitance set_max_fanout
      set_max_transition set_min_capacitance set_operating_conditions set_port_fanout_number
      set_resistance set_timing_derate set_voltage set_wire_load_min_block_size
      set_wire_load_mode set_wire_load_model set_wire_load_selection_group
    }
    set query {\[(get|all)_\w+(\s+(\{[^{}]*\}|[^\s\[\]{}]+))*\s*\]}
    set value_options {-clock -reference_pin}
    set faults {}
    set statements 0
    set delays 0
    set number 0
    set statement ""
    set channel [open $sdc]
    foreach line [split [read $channel] "\n"] {
      incr number
      if {$statement eq "" && [regexp {^\s*#} $line]} {
        if {[regexp {(^|[\s"'=:,(])(/|~/|\.\./)\S*} $line]} {
          lappend faults "line $number: a path in a comment"
        }
        continue
      }
      if {[string index $line end] eq "\\"} {
        append statement [string range $line 0 end-1] " "
        continue
      }
      set text [string trim "$statement$line"]
      set statement ""
      if {$text eq ""} {
        continue
      }
      incr statements
      set plain [regsub -all $query $text OBJECT]
      set plain [regsub -all {\{([^{}\s]*)\}} $plain {\1}]
      if {[regexp {[][$;"{}]} $plain]} {
        lappend faults "line $number: substitution, quoting or a second command: $text"
        continue
      }
      set words [regexp -all -inline {\S+} $plain]
      set command [lindex $words 0]
      if {$command eq "set" && [lindex $words 1] eq "sdc_version" && [llength $words] == 3} {
        continue
      }
      if {$command ni $sdc_commands} {
        lappend faults "line $number: $command is not an SDC command"
      }
      foreach word [lrange $words 1 end] {
        if {[string first / $word] >= 0 || [regexp {\.(sdc|tcl|lib|v|sv|lef|def|spef|gz|db)$} $word]} {
          lappend faults "line $number: $word names a file"
        }
      }
      if {$command in {set_input_delay set_output_delay}} {
        incr delays
        set value ""
        for {set index 1} {$index < [llength $words]} {incr index} {
          set word [lindex $words $index]
          if {$word in $value_options} {
            incr index
          } elseif {![string match -* $word] || [string is double -strict $word]} {
            set value $word
            break
          }
        }
        if {![regexp {^-?[0-9]+(\.[0-9]*)?([eE][-+]?[0-9]+)?$} $value]} {
          lappend faults "line $number: delay '$value' is not a plain number"
        }
      }
    }
    close $channel
    check "$mode SDC text" [expr {[llength $faults] == 0 && $statements > 0 && $delays > 0}] \
      "$statements commands, $delays port delays, [llength $faults] lines that source, name a file or compute"
    details $faults

    # read alone on the netlist with the SS parasitics
    if {![read_netlist SS [need_file [need_env CHECK_NETLIST]]]} {
      check_finish "$mode SDC not read"
    }
    set spef [need_file [need_env CHECK_SPEF]]
    judge_read "$mode SDC parasitics" [capture {read_spef $spef}] [file tail $spef]
    if {![judge_read "$mode SDC read" [capture {read_sdc $sdc}] "[file tail $sdc] alone"]} {
      check_finish "$mode SDC not read"
    }

    # every check_setup group, in the order the command takes them
    set result [capture {sta::check_timing_cmd 1 1 1 1 1 1 1}]
    lassign $result code errors text
    set lines {}
    if {$code == 0} {
      foreach error $errors {
        set kinds [dict create]
        foreach object [lrange $error 1 end] {
          dict incr kinds [expr {[string first / $object] < 0 ? "port" : "[lindex [split $object /] end] pin"}]
        }
        lappend lines "[lindex $error 0] ([join [lmap {kind count} $kinds {string cat "$count $kind"}] {, }])"
        lappend lines {*}[lrange $error 1 3]
      }
    } else {
      lappend lines "error: $errors"
    }
    if {[string trim $text] ne ""} {
      lappend lines {*}[split [string trim $text] "\n"]
    }
    check "$mode check_setup" [expr {$code == 0 && [llength $errors] == 0 && [string trim $text] eq ""}] \
      "[expr {$code == 0 ? [llength $errors] : {no}}] findings on missing delays, clocks, unconstrained endpoints, loops and generated clocks"
    details $lines 20

    # slack is only a figure here, because sign-off judges timing
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    set clocks [lmap clock [all_clocks] {format "%s %.3f" [get_name $clock] [get_property $clock period]}]
    check "$mode slack" [expr {[string is double -strict $setup] && [string is double -strict $hold]
                               && abs($setup) < 1e6 && abs($hold) < 1e6}] \
      [format "worst setup %.1f ps, worst hold %.1f ps at SS with the SS parasitics, clock %s ps (figures only)" \
        $setup $hold [join $clocks {, }]]
    check_finish "$mode SDC [file tail $sdc]"
  }

  default {
    check_abort "unknown view $view"
  }
}
