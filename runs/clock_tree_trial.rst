Trial clock tree
================

The trial trees were built on the placed netlist of commit 542ab99 and
measured at the slow corner. Each starts from the same trunk: four
BUFx16f SLVT buffers from the south-west pin, north on M5 and east on M6
to the die centre, at double width and spacing. The tree builder balanced
the leaves below the tap. The trunk takes about 88 ps.

The first tree treated each clock gate as a leaf that drives its 39
flip-flops directly, as the plan has it. The ICGx2 of the RTL then gave
274.8 ps of clock slew at the gated flip-flops, far above the 60 ps that
sign-off holds ASAP7 clock pins to. Listing the gated nets for the tree
builder gave each gate leaf buffers, but the gated branches were built
apart and not balanced: the registers came 175.1 ps apart and the latest
arrived at 386.3 ps. Larger gates alone did not reach the slew either
(ICGx5 137.9 ps, ICGx8DC 104.0 ps).

The tree that was kept is built in two passes. Leaf buffers go behind each
gate first, then one tree from the tap balances the gates, with the
insertion behind them, against the free flip-flops and the SRAM clock
pins. The RTL's ICGx2 stays.

========================  =============  ==================  ===========
Tree                      Slew at SS     Registers apart     Setup WNS
========================  =============  ==================  ===========
gates as leaves, ICGx2    274.8 ps       86.3 ps             +5.9 ps
gated nets built apart    under 40 ps    175.1 ps            \
gates as leaves, ICGx5    137.9 ps       72.3 ps             +25.5 ps
two passes, ICGx2         40.5 ps        55.2 ps             +21.4 ps
========================  =============  ==================  ===========

"Registers apart" is the tree builder's own figure, over corners and
derates. The clock report (``make clock-report``) takes the mean of the
early and late arrival at SS at every clock sink, SRAM clock pins
included, and gave on commit 143ce68:

::

    clock report: 7442 sinks (5 SRAM clock pins), insertion 225.9 to 247.8 ps, skew 21.9 ps
    clock report: earliest u_chan.g_chan[17].result[0]$_SDFF_PP0_/CLK, latest g_lane[1].u_hist.u_ram/clk

==============  ===========  ===========  =========
Figure          Limit        Plan         Trial
==============  ===========  ===========  =========
insertion       350 ps       300 ps       247.8 ps
skew            80 ps        60 ps        21.9 ps
==============  ===========  ===========  =========

The report was seen to fail with a skew limit of 1 ps. The SRAM clock pins
stayed on the register tree and arrive within 2 ps of the latest register.
The plan's text that each gate drives its flip-flops directly no longer
holds: every gate now drives leaf buffers. Not measured: the tree after
detailed routing with extracted parasitics, and the port-register window
that sign-off checks.

Both are measured now: since commit 67db9ef one script,
``checks/clock_tree.tcl``, reports the tree in openroad from a DEF, with the
derates removed and the latest rising arrival at each sink. ``make
clock-report`` builds through the clock tree and runs it on the CTS DEF
(``make check-clock-tree``), whose placement estimate prices the clock wires
at the platform's clock RC and not at M5's as the tree builder did: 260.4 to
299.3 ps and 38.8 ps of skew on the layout of commit f4e20a5, where the
router's own report of the CTS database gave 228.5 to 247.6 ps and 19.1 ps.
``make check-clock-tree-routed`` reads the routed DEF with the extracted SS
SPEF of the views and gave 219.9 to 239.4 ps, 19.6 ps of skew and a port
register window of 223.2 to 234.2 ps on the same layout.
