read_db $::env(EQUIV_ODB)
set block [ord::get_db_block]

# scan_out is tied low in the RTL, so the chain ends are taken off this copy
set removed 0
foreach bterm [$block getBTerms] {
  if {[string match "scan_out*" [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {$removed != $::env(SCAN_CHAINS)} {
  error "expected $::env(SCAN_CHAINS) scan outputs, found $removed"
}

# spare flip-flops that a metal-only change took for RTL registers carry
# those registers' names in this copy
if {[info exists ::env(EQUIV_RENAME)] && $::env(EQUIV_RENAME) ne ""} {
  set channel [open $::env(EQUIV_RENAME)]
  foreach line [split [read $channel] "\n"] {
    if {[llength $line] != 2} {
      continue
    }
    lassign $line spare register
    set inst [$block findInst $spare]
    if {$inst eq "NULL"} {
      error "no spare $spare to name $register"
    }
    $inst rename $register
    puts "proof copy: $spare named $register"
  }
  close $channel
}

write_verilog $::env(EQUIV_NETLIST)
