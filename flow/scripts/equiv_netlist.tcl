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

write_verilog $::env(EQUIV_NETLIST)
