set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no net scan_en"
}

# every plain flip-flop becomes an SDFHx1 of its own threshold flavour, shift
# enable on scan_en and scan input left open until the chains are stitched
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx\d_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx1_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename ${name}_plain
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr count
}

# clock gates are the only other sequential cells allowed
set others {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![regexp {^(SDFHx1|ICG)} $master]} {
    lappend others [$inst getName]
  }
}
puts "scan: $count flip-flops replaced"
if {[llength $others]} {
  error "sequential cells without scan: [lrange $others 0 9]"
}
