read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# fillers and decaps come back in the fill step
remove_fillers

proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name"
  }
  return $net
}

# edits written by cone_patch.py, in order
set counts [dict create]
set handle [open $::env(ECO_EDITS)]
while {[gets $handle line] >= 0} {
  set fields [split $line "\t"]
  set kind [lindex $fields 0]
  dict incr counts $kind
  switch $kind {
    register -
    cell {
      lassign $fields kind name master_name
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "no master $master_name"
      }
      if {[$block findInst $name] ne "NULL"} {
        error "instance $name is there already"
      }
      odb::dbInst_create $block $master $name
    }
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    connect {
      lassign $fields kind name pin net
      set iterm [[find_inst $block $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "no pin $pin on $name"
      }
      $iterm connect [find_net $block $net]
    }
    disconnect {
      lassign $fields kind name pin
      [[find_inst $block $name] findITerm $pin] disconnect
    }
    remove {
      odb::dbInst_destroy [find_inst $block [lindex $fields 1]]
    }
    place {
      lassign $fields kind name x y
      set inst [find_inst $block $name]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    default {
      error "unknown edit: $line"
    }
  }
}
close $handle

# nets that the removed gates leave without pins
set empty 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr empty
  }
}

global_connect
puts "cone carry: [dict get $counts cell] gates and [dict get $counts register] registers added, [dict get $counts remove] gates removed, $empty nets removed"
write_db $::env(ECO_ODB)
