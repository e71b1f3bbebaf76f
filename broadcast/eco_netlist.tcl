proc fail {message} {
  puts "ERROR eco_netlist: $message"
  exit 1
}

proc need_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name"
  }
  return $net
}

proc pin_net {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    fail "$inst_name/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver_master {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] getMaster] getName]
    }
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

read_db [need_env BROADCAST_START_ODB]
set block [ord::get_db_block]
set out_def [need_env BROADCAST_EDIT_DEF]
set out_nets [need_env BROADCAST_EDIT_NETS]
set out_table [need_env BROADCAST_EDIT_TABLE]
set reach_file [need_env BROADCAST_EDIT_REACH]

# registers of the packet unit that the change reaches
set flop(data27) {u_cfg.stage2_data[27]$_SDFF_PP0_}
set flop(data28) {u_cfg.stage2_data[28]$_SDFF_PP0_}
set flop(data31) {u_cfg.stage2_data[31]$_SDFF_PP0_}
set flop(write) {u_cfg.write_active$_SDFFE_PP0P_}
set flop(addr) {u_cfg.reg_addr[0]$_SDFFE_PP0P_}
foreach bit {28 29 30 31} {
  set flop(header$bit) "u_cfg.stage1_data\[$bit\]\$_SDFF_PP0_"
}

# existing terms that the new logic reads, each named by the function that a
# simulation of the start netlist gave it and held to the cell type that
# drives it; the proof of the result against the patched RTL covers them
set terms {
  header_write_n  _29965_  OR4x1_ASAP7_75t_R    "!(header & op == 1)"
  start_n         _29933_  INVx1_ASAP7_75t_R    "!(!rst & header)"
  count_high_zero _18905_  AND4x1_ASAP7_75t_R   "count\[7:4\] == 0"
  count_low_zero  _18906_  AND4x1_ASAP7_75t_R   "count\[3:0\] == 0"
  address_high_n  _10414_  INVx2_ASAP7_75t_SL   "!(address\[7:4\] == 0)"
  read_n          _10535_  INVx1_ASAP7_75t_L    "!(!rst & do_read)"
  address_low7    _10464_  AND3x1_ASAP7_75t_L   "address\[4:0\] == 7"
  write_n         _09971_  OR2x2_ASAP7_75t_R    "!do_write"
  read_id_n       _10537_  OR4x1_ASAP7_75t_R    "!(!rst & do_read & address == 5)"
  run             _09156_  INVx2_ASAP7_75t_SL   "!rst"
}
foreach {key name master meaning} $terms {
  set net [find_net $name]
  if {[driver_master $net] ne $master} {
    fail "$name ($meaning) is driven by [driver_master $net], not $master"
  }
  set term($key) $net
}

set term(header31_n) [pin_net $flop(header31) QN]
set term(header30_n) [pin_net $flop(header30) QN]
set term(header29_n) [pin_net $flop(header29) QN]
set term(header28_n) [pin_net $flop(header28) QN]
set term(data27_old) [pin_net $flop(data27) D]
set term(data28_old) [pin_net $flop(data28) D]
set term(data31_old) [pin_net $flop(data31) D]
set term(write_old) [pin_net $flop(write) D]

# the new gates: name, spare type, the cell it lies nearest, and each input
# pin with its source (a term above, a new gate's output, tie0 or tie1 of the
# spare's own group, or accept for the BROADCAST flip-flop's QN); a gate
# named for a register drives that register's D
set gates {
  id_high     NOR2   header30 {A header31_n B header30_n}
  id_low      NOR2   header29 {A header29_n B header28_n}
  id_n        NAND2  header29 {A id_high B id_low}
  open_write  NOR2   write    {A header_write_n B start_n}
  id_accept   NOR2   write    {A id_n B accept}
  take_n      NAND2  write    {A open_write B id_accept}
  data27_n    INV    data27   {A data27_old}
  data27      NAND2  data27   {A data27_n B take_n}
  count       NAND2  write    {A count_high_zero B count_low_zero}
  take        INV    write    {A take_n}
  write_keep_n AOI22 write    {A1 write_old A2 tie1 B1 take B2 count}
  write       INV    write    {A write_keep_n}
  data28_n    INV    data28   {A data28_old}
  data28      NAND2  data28   {A data28_n B read_id_n}
  read_low    NOR2   addr     {A address_high_n B read_n}
  read7_n     NAND2  addr     {A read_low B address_low7}
  data31_n    INV    data31   {A data31_old}
  data31      OAI22  data31   {A1 data31_n A2 tie0 B1 read7_n B2 accept}
  write_low   NOR2   addr     {A address_high_n B write_n}
  write7_n    NAND2  addr     {A write_low B address_low7}
  write7      INV    addr     {A write7_n}
  accept_hold AOI22  addr     {A1 write7 A2 header31_n B1 write7_n B2 accept}
  accept_keep INV    addr     {A accept_hold}
  accept      NAND2  addr     {A run B accept_keep}
}
array set spare_role {NOR2 {nor0 nor1} NAND2 {nand0 nand1} INV {inv0 inv1} AOI22 {aoi} OAI22 {oai} DFF {flop0 flop1}}

# spare groups and their free cells
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> group role]} {
    set spare($group,$role) $inst
    if {[lsearch -exact $groups $group] < 0} {
      lappend groups $group
    }
  }
}
set groups [lsort $groups]
if {[llength $groups] == 0} {
  fail "the start database holds no spare groups"
}

proc nearest_spare {type anchor} {
  lassign [centre [find_inst $anchor]] x y
  set best ""
  set best_distance 1e30
  foreach group $::groups {
    foreach role $::spare_role($type) {
      if {![info exists ::spare($group,$role)] || [info exists ::used($group,$role)]} {
        continue
      }
      lassign [centre $::spare($group,$role)] sx sy
      set distance [expr {hypot($sx - $x, $sy - $y)}]
      if {$distance < $best_distance - 1e-9} {
        set best [list $group $role]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    fail "no free spare $type near $anchor"
  }
  set ::used([lindex $best 0],[lindex $best 1]) 1
  return [list {*}$best [expr {$best_distance / [$::block getDefUnits]}]]
}

set changed_nets {}
proc note_net {net} {
  if {[lsearch -exact $::changed_nets [$net getName]] < 0} {
    lappend ::changed_nets [$net getName]
  }
}

proc unmark {inst} {
  if {[$inst isDoNotTouch]} {
    lappend ::unmarked_insts $inst
    $inst setDoNotTouch 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net isDoNotTouch] && ![$net isSpecial]} {
      lappend ::unmarked_nets $net
      $net setDoNotTouch 0
    }
  }
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    note_net $old
    $iterm disconnect
  }
  $iterm connect $net
  note_net $net
}

set unmarked_insts {}
set unmarked_nets {}
set table [open $out_table w]
puts $table "gate\ttype\tspare\tgroup\tanchor\tdistance_um"

# the BROADCAST flip-flop: the spare flip-flop nearest the address register,
# which keeps its clock leaf, scan_en and chain links
lassign [nearest_spare DFF $flop(addr)] group role distance
set accept_flop $spare($group,$role)
unmark $accept_flop
set term(accept) [[$accept_flop findITerm QN] getNet]
note_net $term(accept)
puts $table [format "broadcast_accept\tDFF\t%s\t%s\t%s\t%.1f" [$accept_flop getName] $group $flop(addr) $distance]

# place each gate on its spare and make its output net
foreach {name type anchor pins} $gates {
  set anchor_inst [expr {[info exists flop($anchor)] ? $flop($anchor) : $anchor}]
  lassign [nearest_spare $type $anchor_inst] group role distance
  set gate_inst($name) $spare($group,$role)
  set gate_group($name) $group
  unmark $gate_inst($name)
  puts $table [format "%s\t%s\t%s\t%s\t%s\t%.1f" $name $type [$gate_inst($name) getName] $group $anchor_inst $distance]
  if {![info exists flop($name)] && $name ne "accept"} {
    set net [odb::dbNet_create $block broadcast_$name]
    $net setSigType SIGNAL
    set term($name) $net
  }
}
close $table

# outputs: a gate named for a register drives its D, accept drives the
# BROADCAST flip-flop's D, the others their own nets
foreach {name type anchor pins} $gates {
  set inst $gate_inst($name)
  set output [expr {[$inst findITerm Y] ne "NULL" ? "Y" : "QN"}]
  if {[info exists flop($name)]} {
    set net [odb::dbNet_create $block broadcast_$name]
    $net setSigType SIGNAL
    connect [find_inst $flop($name)] D $net
    connect $inst $output $net
  } elseif {$name eq "accept"} {
    set net [odb::dbNet_create $block broadcast_accept_next]
    $net setSigType SIGNAL
    connect $accept_flop D $net
    connect $inst $output $net
  } else {
    connect $inst $output $term($name)
  }
}

# inputs
foreach {name type anchor pins} $gates {
  set inst $gate_inst($name)
  foreach {pin source} $pins {
    switch -- $source {
      tie0 {set net [find_net spare_$gate_group($name)_low]}
      tie1 {set net [find_net spare_$gate_group($name)_high]}
      default {
        if {![info exists term($source)]} {
          fail "$name/$pin reads $source, which is not defined"
        }
        set net $term($source)
      }
    }
    connect $inst $pin $net
  }
}

# every changed net loses its wiring for the router, and the marks come back
set wired 0
foreach name $changed_nets {
  set net [find_net $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr wired
  }
}
foreach inst $unmarked_insts {
  $inst setDoNotTouch 1
}
foreach net $unmarked_nets {
  $net setDoNotTouch 1
}
puts "eco_netlist: [llength [lsort -unique $unmarked_insts]] spare cells and [llength [lsort -unique $unmarked_nets]] tie nets unmarked for the edit and marked again"
foreach inst [lsort -unique $unmarked_insts] {
  puts "  do-not-touch cleared and set: [$inst getName]"
}
foreach net [lsort -unique $unmarked_nets] {
  puts "  do-not-touch cleared and set: [$net getName]"
}
puts "eco_netlist: [llength $changed_nets] changed nets, $wired of them had wiring"

set channel [open $out_nets w]
puts $channel [join [lsort $changed_nets] \n]
close $channel

# what the change reaches, for the slack table: the endpoints and the existing
# nets that gain a load
set channel [open $reach_file w]
foreach key {data27 data28 data31 write} {
  puts $channel "endpoint\t$flop($key)/D"
}
puts $channel "endpoint\t[$accept_flop getName]/D"
foreach key [lsort [array names term]] {
  if {[string match broadcast_* [$term($key) getName]]} {
    continue
  }
  puts $channel "net\t[$term($key) getName]\t$key"
}
close $channel

write_def $out_def
