read_db $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# the port buffer in front of the scan enable tree
set port_net [[$block findBTerm scan_en] getNet]
set port_buffers {}
foreach iterm [$port_net getITerms] {
  if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    lappend port_buffers [$iterm getInst]
  }
}
if {[llength $port_buffers] != 1} {
  error "scan enable: [llength $port_buffers] buffers on the port's net [$port_net getName], one expected"
}
set port_buffer [lindex $port_buffers 0]
set buffered [[$port_buffer findITerm Y] getNet]

# the stitching joined the scan-out gates to the port after the port buffers
# were placed, so in shift the port drove them with no buffer between. They
# take the port buffer's output, next to them, since every later stage of the
# tree inverts.
set moved 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set pin [[$block findInst scan_out_gate_$chain] findITerm B]
  if {[$pin getNet] eq $port_net} {
    $pin disconnect
    $pin connect $buffered
    incr moved
  } elseif {[$pin getNet] ne $buffered} {
    error "scan enable: scan_out_gate_$chain/B is on [[$pin getNet] getName]"
  }
}

set others {}
foreach iterm [$port_net getITerms] {
  if {[$iterm getInst] ne $port_buffer} {
    lappend others "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
if {[llength $others]} {
  error "scan enable: the port still meets [llength $others] pins past its buffer: [lrange $others 0 9]"
}

set loads [expr {[llength [$buffered getITerms]] - 1}]
puts "scan enable: $moved scan-out gates moved from [$port_net getName] to [$buffered getName] ([$port_buffer getName]), which has $loads loads"
write_db $::env(ECO_ODB)
