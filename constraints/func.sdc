set constraints [file dirname [file normalize [info script]]]
set clock_period 984.615
# scan ports are not used in operation and get the pilot bus budget
set scan_budget 394
source [file join $constraints clocks.sdc]

# scan_en is held low in operation, so every scan flip-flop takes D and every
# clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints ports.sdc]
