set constraints [file dirname [file normalize [info script]]]
set clock_period 984.615
set scan_budget 394
source [file join $constraints clocks.sdc]
source [file join $constraints ports.sdc]
