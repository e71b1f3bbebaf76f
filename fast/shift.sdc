# the 150 GBd grade in scan shift, at 200 MHz as the release: the alarm ECO's
# shift constraints, on the released clock and port constraints. They lie
# beside this file in a copy of the views, and in constraints/ of the
# repository.
set here [file dirname [file normalize [info script]]]
set constraints [expr {[file exists [file join $here clocks.sdc]] ? $here : [file join [file dirname $here] constraints]}]
set clock_period 5000
# the tester drives and samples scan at 200 MHz with 40% of the period outside
set scan_budget 2000
source [file join $constraints clocks.sdc]

# scan_en is high in shift, so every scan flip-flop takes SI. It is held at the
# flip-flops' SE pins rather than at the port, because OpenSTA, with the kit's
# Liberty, passes no rising edge through an ICG whose SE is held at 1, and the
# flip-flops behind the gates would go untimed. The gates' SE pins follow
# scan_en, which is timed from its port like any other input.
set_case_analysis 1 [get_pins -of_objects [all_registers -edge_triggered] -filter "name == SE"]

# the AND at the end of each chain passes the chain to scan_out
set_case_analysis 1 [get_pins scan_out_gate_*/B]

source [file join $constraints ports.sdc]
