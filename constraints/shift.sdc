set constraints [file dirname [file normalize [info script]]]
set clock_period 5000
# the tester drives and samples scan at 200 MHz with 40% of the period outside
set scan_budget 2000
source [file join $constraints clocks.sdc]

# scan_en is held high during shift, so every scan flip-flop takes SI and every
# clock gate is open
set_case_analysis 1 [get_ports scan_en]

source [file join $constraints ports.sdc]
