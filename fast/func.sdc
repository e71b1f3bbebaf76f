# the 150 GBd grade in operation: the released clock and port constraints at
# the grade's period. They lie beside this file in a copy of the views, and
# in constraints/ of the repository.
set here [file dirname [file normalize [info script]]]
set constraints [expr {[file exists [file join $here clocks.sdc]] ? $here : [file join [file dirname $here] constraints]}]
# four pilots a cycle at 150 GBd: 150 GBd / 64 x 2 / 4 = 1.171875 GHz
set clock_period 853.333
# scan ports are not used in operation and get the pilot bus budget
set scan_budget 394
# 853.333 - 345 + 40 ps, the release's rule for the east outputs
set cfg_out_budget 548.333
source [file join $constraints clocks.sdc]

# scan_en is held low in operation, so every scan flip-flop takes D and every
# clock gate follows its enable
set_case_analysis 0 [get_ports scan_en]

source [file join $constraints ports.sdc]
