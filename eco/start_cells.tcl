# the release's own cells, listed from its database, are held in place around
# every step that legalises: LOCKED while it runs, PLACED again after it
proc read_start_cells {path} {
  set names {}
  set handle [open $path]
  while {[gets $handle line] >= 0} {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "inst"} {
      lappend names [lindex $fields 1]
    }
  }
  close $handle
  return $names
}

proc lock_start_cells {block names} {
  set locked {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc release_start_cells {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# each net's pins with their cells' masters and places, to find the nets that a
# step changed
proc net_pins {block} {
  set state [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

proc changed_nets {before after} {
  set changed {}
  dict for {name pins} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend changed $name
    }
  }
  return $changed
}

# nets that an extraction found no wire on keep the estimate of their guides
proc drop_unrouted {spef_in spef_out} {
  set input [open $spef_in]
  set output [open $spef_out w]
  set block ""
  set dropped 0
  while {[gets $input line] >= 0} {
    if {[string match "*D_NET *" $line]} {
      set block [list $line]
      set empty [expr {[lindex $line 2] == 0}]
      continue
    }
    if {$block ne ""} {
      lappend block $line
      if {$line eq "*END"} {
        if {$empty} {
          incr dropped
        } else {
          puts $output [join $block "\n"]
        }
        set block ""
      }
      continue
    }
    puts $output $line
  }
  close $input
  close $output
  return $dropped
}
