set block [ord::get_db_block]
set db [ord::get_db]
set unit [$block getDbUnitsPerMicron]
set trunk_master [$db findMaster $::env(CLOCK_TRUNK_CELL)]

# the clock root is the south-west pin, the tap is the die centre
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set core [$block getCoreArea]
set die [$block getDieArea]
set root_x [expr {max([$pin_box xMin], [$core xMin])}]
set root_y [$core yMin]
set tap_x [expr {([$die xMin] + [$die xMax]) / 2}]
set tap_y [expr {([$die yMin] + [$die yMax]) / 2}]

# trunk: root at the pin, north on M5 to the centre line, east on M6 to the tap
set stops [list \
  [list $root_x $root_y] \
  [list $root_x $tap_y] \
  [list [expr {($root_x + $tap_x) / 2}] $tap_y] \
  [list $tap_x $tap_y]]

# the sinks move from the port's net to the tap's
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}

# buffers and nets take different names, since a net named like an instance
# loses its wires when a SPEF is read back
set names {}
set input $clock_net
set index 0
foreach stop $stops {
  lassign $stop x y
  set buffer [odb::dbInst_create $block $trunk_master clock_trunk_buffer_$index]
  set output [odb::dbNet_create $block [expr {$index == [llength $stops] - 1 ? "clock_tap" : "clock_trunk_$index"}]]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set width [[$buffer getMaster] getWidth]
  $buffer setLocation [expr {min($x, [$core xMax] - $width)}] $y
  $buffer setPlacementStatus PLACED
  lappend names [$output getName]
  set input $output
  incr index
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $input
}

global_connect
detailed_placement
for {set index 0} {$index < [llength $stops]} {incr index} {
  [$block findInst clock_trunk_buffer_$index] setPlacementStatus FIRM
}

# the trunk keeps its cells and runs on M5 and M6 at double width and spacing
create_ndr -name clock_trunk -width {M5:M6 *2} -spacing {M5:M6 *2}
set trunk_nets [concat [$clock_net getName] [lrange $names 0 end-1]]
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}

# the router keeps these nets to a layer range by a command of its own, which
# the hook named in the tool setup gives
set trunk_layers M5-M6
source $::env(CLOCK_TRUNK_LAYERS_TCL)

set_dont_touch [get_cells clock_trunk_buffer_*]
set_dont_touch [get_nets $trunk_nets]
set_wire_rc -clock -layer M5

# leaf buffers behind each gate first, since a gate alone leaves its 39
# flip-flops a slow clock edge, then one tree from the tap that balances the
# gates' insertion against the free flip-flops
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets $gated_nets -max_skew $::env(CLOCK_MAX_SKEW)
set ::env(CTS_ARGS) [list -clk_nets clock_tap -max_skew $::env(CLOCK_MAX_SKEW)]
puts "clock trunk: [llength $stops] buffers from the south-west pin to the die centre, [llength $sinks] sinks on the tap"
