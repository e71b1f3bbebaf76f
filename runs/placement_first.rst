First placement
===============

The first placement of the full RTL ran on the flow of commit 9cdacbe at
the slow corner, with scan flip-flops, clock gates, derates and
uncertainty, and ideal clocks.

The outline came from the netlist: 7,791 um2 of cells and macros, with every
flip-flop counted as the SDFHx1 that replaces it, at 52% on a 2:1 core gives
a core of 172.80 x 86.40 um. The SRAM row left four gaps of 22.30 um. Scan
replacement changed 7,437 flip-flops, and the chains came out at 929 and
930 flip-flops.

==================  ==========  =========
Figure              Target      Placed
==================  ==========  =========
WNS at SS           -49 ps      -1.6 ps
TNS at SS           \           -1.6 ps
utilization         52%         53%
DEF components      \           27,926
==================  ==========  =========

The DEF components include the taps and the SRAMs. The worst path ran inside the estimator, from ``u_est.state_signal[0]`` to
``u_est.mean_signal[23]``, and needed a period of 988.4 ps before repair.
After the RTL changes up to commit 143ce68 the same flow placed with
+27.6 ps and no failing endpoint, so no path was sent back to the RTL.

The first floorplan runs failed twice, and both failures were real. The
power grid check found VDD unconnected (PSM-0069), because the M8 straps
did not lie over the M6 straps of their own net: pdngen starts the M6 pairs
with VSS, so the M8 offsets were redrawn from the straps as built. The
placement check then found the scan port buffers without supply
connections, which the stitching script now gives them.

Not checked here: routability beyond global routing, and the placement
against the lane columns of the plan. The picture (``make picture``) shows
the logic drawn towards the centre band, away from the south-west and
south-east corners.
