Scan shift constraints in OpenSTA
=================================

The shift mode times the scan chains at 200 MHz (5.0 ns) with ``scan_en``
high. Up to commit dbb0890 the shift constraints held ``scan_en`` at 1 on
its port. Read in OpenSTA on the routed netlist of the release layout with
its extracted SS parasitics, they left 4,720 endpoints unconstrained, and
the hand-off shift SDC left 4,841 (run record of the view read-back).
Sign-off's shift timing had none. A chip team times the block in its own
timer with the SDC it is given, so the gap was in the constraints, not
only in the view.

Cause
-----

The 160 clock gates are ICGx2 cells. Their Liberty gives three arcs from
CLK to GCLK: an arc without a condition that carries both edges, and two
falling-edge arcs under the conditions ``ENA + !ENA*SE`` and ``!ENA*!SE``.
When case analysis makes the condition of a conditional arc true, OpenSTA
disables the arc without a condition between the same pins. With
``scan_en`` at 1 on the port, SE is 1 at every gate, and ``report_edges``
on a gate of the accumulators gives:

::

    CLK -> GCLK combinational
      Disabled by constant
      ^ -> ^ 36.04:38.98
      v -> v 32.95:35.74
    CLK -> GCLK combinational
      Disabled by constant
      Condition: !ENA*!SE
      v -> v 33.37:36.18
    CLK -> GCLK combinational
      Condition: ENA+(!ENA*SE)
      v -> v 32.95:35.74

The flip-flops behind the gates then see falling clock edges only, and
launch and check nothing:

::

    constraints   Warning: There are 4720 unconstrained endpoints.  (1 port, 4719 SI pin)
    hand-off SDC  Warning: There are 4841 unconstrained endpoints.  (1 port, 4727 SI pin, 113 D pin)

The hand-off SDC lost 121 more, the pin registers of the inputs and the
heads of the chains. Its port delays count from the clock pin of
``g_lane[1].u_acc.g_chan[0].sum_high[54]``, which the router's timer picked
as the register nearest the mean clock arrival, and that register is behind
a gate, so in OpenSTA every input delay lost its rising reference edge.

Sign-off had no such gap because it reads the sequential cells' Liberty from
a copy in its run folder, in which the ``ENA + !ENA*SE`` arc has no
condition, so no arc is disabled.

Fix
---

The shift constraints now hold ``scan_en`` at 1 on the SE pins of the
8,577 scan flip-flops, found as the registers' SE pins, and on the B pins of
the eight ANDs that pass each chain to ``scan_out`` (commit ef3f9fc). The
port itself is not held. The gates' SE pins follow ``scan_en`` through its
buffer tree, timed from the port with the tester's 2.0 ns input delay.
Neither gate condition is then constant, and the rising edge passes:

::

    CLK -> GCLK combinational
      ^ -> ^ 36.04:38.98
      v -> v 32.95:35.74
    CLK -> GCLK combinational
      Condition: !ENA*!SE
      v -> v 33.37:36.18
    CLK -> GCLK combinational
      Condition: ENA+(!ENA*SE)
      v -> v 32.95:35.74

The view writer expands the two queries into 8,585 case analyses on pins,
so the hand-off shift SDC grew from 628 to 9,212 commands. The functional
SDC view was written again and is identical byte for byte. The layout
constraints do not read the shift constraints, so the layout is unchanged.

Paths timed
-----------

The period, uncertainties, derates and port budgets are those of before,
and no false path, multicycle path or disabled arc was added. The new
statement times more than the old one: the paths from ``scan_en`` to the
160 gates' SE pins, which are now the worst setup in shift, and the
functional data inputs of the gated flip-flops at the shift period. In
sign-off the timed endpoints grew from 35,394 to 35,554 (the 160 gate
pins), and the exceptions from 2 to 3 case analyses, each with its reason.

In OpenSTA, with the constraints sourced, the setup and hold slack of
26,463 endpoints (the registers' data pins, the gates' ENA and SE, the SRAM
inputs and the outputs) were compared before and after at SS and FF. No
endpoint that was timed before lost its check, and 10,234 were timed for
the first time (5,353 SI, 4,720 D, 160 gate SE and ``scan_out[4]``). Slack
grew by more than 0.05 ps only on port paths, by at most 1.6 ps at SS and
0.5 ps at FF. The port delays count from the register nearest the mean
clock arrival, and with the gated flip-flops clocked that mean moved
(224.56 to 224.97 ps at SS, 144.73 to 144.66 ps at FF) and another register
became the reference. This raised OpenSTA's worst shift hold at FF from 9.7
to 10.2 ps. Sign-off's hold figures did not move, because its mean already
counted the gated flip-flops.

Results
-------

OpenSTA figures are from ``sta`` on the view netlist with the view SPEF of
the corner, one thread a session, with the constraints sourced after
``set ::clock_tree_built 1`` or the hand-off SDC read, and clocks
propagated. Sign-off figures are from ``signoff run
signoff/osnr_monitor.toml`` on the release layout, each run with ``-j 4``
and a folder of its own: ``--only slack`` and ``--only
sdc,constrained,exceptions`` before, and ``--only
slack,sdc,constrained,exceptions`` after. The early run of CI (``--early``
on the placed DEF) also passed its sdc, constrained and exceptions checks
with the new constraints.

==============================================  ====================  ====================
Figure                                          Before                After
==============================================  ====================  ====================
OpenSTA, constraints, unconstrained endpoints   4,720                 0
OpenSTA, hand-off SDC, unconstrained endpoints  4,841                 0
OpenSTA, constraints, setup and hold, SS        2,602.7 / 30.7 ps     2,563.3 / 30.7 ps
OpenSTA, constraints, setup and hold, FF        2,796.6 / 9.7 ps      2,733.0 / 10.2 ps
OpenSTA, hand-off SDC, setup and hold, SS       4,036.5 / 30.7 ps     2,563.7 / 30.7 ps
OpenSTA, hand-off SDC, setup and hold, FF       4,473.0 / 10.8 ps     2,732.1 / 9.8 ps
sign-off, shift setup, SS / TT / FF             2.599 / 2.723 /       2.567 / 2.676 /
                                                2.793 ns              2.734 ns
sign-off, shift hold, SS / TT / FF              30.1 / 19.7 / 9.7 ps  30.1 / 19.7 / 9.7 ps
sign-off, shift endpoints unconstrained         0                     0
sign-off, timed endpoints                       35,394                35,554
sign-off, exceptions                            2                     3
``make check-views``, items passed              54 of 56              55 of 56
==============================================  ====================  ====================

Sign-off's worst shift setup path was ``scan_out[0]`` before and is
``scan_en`` to ``g_lane[2].u_acc.g_chan[3].u_cg_low.u_icg/SE`` after.
The functional figures of sign-off did not change. The hand-off SDC keeps
the reference register that the router's timer chose when it wrote the
view, so its port paths read about 0.4 ps tighter at FF than those of the
constraints sourced in OpenSTA. The ``make check-views``
figure before is that of the release run; the shift session alone, run
again on the old view, failed on the same 4,841 endpoints. After the
change the shift session passes, and the GDS item alone fails, as before.

Not checked
-----------

The whole sign-off run and its ``record`` check were not run. The
recorded sign-off figures still hold the old timed endpoint and exception
counts (35,394 and 2). OpenSTA was run at
SS and FF only, not at TT. No other timer than OpenSTA and sign-off read
the new constraints. The statement names the scan-out ANDs by the names
that the stitching script gives them, so it reads only on a layout from
after stitching.
