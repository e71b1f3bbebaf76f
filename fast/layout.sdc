# the 150 GBd grade in synthesis and layout: the released clock and port
# constraints at the grade's period. They lie beside this file in a copy of
# the views, and in constraints/ of the repository.
set here [file dirname [file normalize [info script]]]
set constraints [expr {[file exists [file join $here clocks.sdc]] ? $here : [file join [file dirname $here] constraints]}]
# four pilots a cycle at 150 GBd: 150 GBd / 64 x 2 / 4 = 1.171875 GHz
set clock_period 853.333
# in layout the scan ports take the packet inputs' budget, so that the path
# from scan_en through each scan-out gate to scan_out, which the operating
# constraints hold constant and shift times at 200 MHz, fits in one cycle
# (394 ps in and out leave it 35 ps)
set scan_budget 345
# 853.333 - 345 + 40 ps, the release's rule for the east outputs
set cfg_out_budget 548.333
source [file join $constraints clocks.sdc]
source [file join $constraints ports.sdc]
