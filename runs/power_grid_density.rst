Power grid density
==================

The first grid joined M6 to M8 only where an M8 strap lay over every fourth
M6 pair, with M9 at a pitch of 21.6 um: 120 via stacks in 16 columns. The
flow's own static analysis of the final layout (commit 143ce68) read a
worst drop of 34.8 mV on VDD and 23.5 mV on VSS, 5.5% and 3.7% of 0.63 V,
against the specification's 2%. The drop gathered in the M6 straps that had
no stack of their own and fed their current through M5 to the next one.

M8 and M9 were halved to a pitch of 10.8 um, so that M8 lies over every
other M6 pair and the pads stand in 32 columns.

=================  =============  =============
Figure             Pitch 21.6     Pitch 10.8
=================  =============  =============
via stacks         120            488
VDD worst drop     34.8 mV        11.3 mV
VSS worst drop     23.5 mV        10.0 mV
router violations  0              0
setup WNS, final   33.0 ps        22.6 ps
=================  =============  =============

These figures come from the flow's report (``6_report.log``), whose power
is the flow's estimate and whose feed is every M9 strap. Sign-off takes
4 mW for each history SRAM and 2 mW for the state SRAM and feeds the grid
at the block's M9 pins, so its figure can differ and was not run here. The
setup difference lies within the run-to-run spread of placement.
