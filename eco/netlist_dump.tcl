read_db $::env(ECO_DUMP_ODB)
set block [ord::get_db_block]
set out [open $::env(ECO_DUMP) w]

# pin directions of every master
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set pins {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {SIGNAL CLOCK}} {
        lappend pins "[$mterm getName]=[$mterm getIoType]"
      }
    }
    puts $out [join [list master [$master getName] [$master getType] {*}$pins] "\t"]
  }
}

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts $out [join [list port [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]] "\t"]
}

# logic cells with their places and signal pins
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
    }
  }
  lassign [$inst getLocation] x y
  puts $out [join [list inst [$inst getName] [$master getName] $x $y [$inst getPlacementStatus] [$inst getOrient] {*}$pins] "\t"]
}

foreach net [$block getNets] {
  if {[$net getSigType] in {CLOCK}} {
    puts $out [join [list clock_net [$net getName]] "\t"]
  }
}
close $out
