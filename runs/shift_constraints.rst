Scan shift constraints in OpenSTA
=================================

The shift mode times the scan chains at 200 MHz (5.0 ns) with ``scan_en``
high. The shift constraints hold ``scan_en`` at 1 on its port. Read in OpenSTA on the routed netlist of the release layout with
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

Statements tried
----------------

Two statements were tried on the release layout. Each closes the gap in
OpenSTA, and each fails one of sign-off's checks, so the shift constraints
stay as released and the gap stays listed.

The first holds ``scan_en`` at 1 on the SE pins of the 8,577 scan
flip-flops, found as the registers' SE pins, and on the B pins of the eight
ANDs that pass each chain to ``scan_out``, and not on the port (commit
ef3f9fc). The gates' SE pins then follow ``scan_en`` through its buffer
tree, timed from the port with the tester's 2.0 ns input delay. Neither gate
condition is constant, and the rising edge passes:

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

It times more than the old statement: the paths from ``scan_en`` to the
160 gates' SE pins and the functional data inputs of the gated flip-flops
at the shift period, with the period, uncertainties, derates and port
budgets of before and no false path, multicycle path or disabled arc. In
OpenSTA, with the constraints sourced, the setup and hold slack of 26,463
endpoints (the registers' data pins, the gates' ENA and SE, the SRAM inputs
and the outputs) were compared before and after at SS and FF. No endpoint
that was timed before lost its check, and 10,234 were timed for the first
time (5,353 SI, 4,720 D, 160 gate SE and ``scan_out[4]``). Sign-off's
``--only slack,sdc,constrained,exceptions`` passed with it. The whole
sign-off run then failed its electrical check, because ``scan_en`` now
switches in shift and its port drives the eight scan-out ANDs with no
buffer between:

::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

In the routed DEF the port's net reaches ``input220`` (the port buffer in
front of the scan enable tree) and the B pins of ``scan_out_gate_0`` to
``_7``, which the stitching script joins to the port after the port buffers
are placed. The case analysis on the port had hidden this, since a held
port does not switch.

The second keeps the port held at 1 and marks the gates' SE pins as
unknown with ``set_logic_dc``, so that no gate condition is constant. In
OpenSTA the 4,720 endpoints behind the gates were then timed, and the 160
gate SE pins were left unconstrained, since a held net carries no arrival.
Sign-off's ``--only slack,electrical,constrained,sdc,exceptions,clocks``
failed on them:

::

    FAIL  constrained  18 of 19 items passed
            fail endpoints/shift: 160 endpoints are unconstrained: g_lane[0].u_acc.g_chan[0].u_cg_high.u_icg/SE, ... and 155 more

No statement of the constraints passes both checks on the release layout.
The scan-out ANDs must take ``scan_en`` behind a port buffer, which is a
change of the layout, and the first statement can then be used. Until
then a chip's timer on the kit's Liberty times the gated flip-flops in
shift if its shift constraints hold ``scan_en`` at 1 on the scan
flip-flops' SE pins rather than on the block's port.

Results
-------

OpenSTA figures are from ``sta`` on the view netlist with the view SPEF of
the corner, one thread a session, with the constraints sourced after
``set ::clock_tree_built 1`` or the hand-off SDC read, and clocks
propagated. Sign-off figures of the first statement are from ``signoff
run signoff/osnr_monitor.toml --only slack,sdc,constrained,exceptions`` and
from the whole run that followed (``--record``, 8 threads), which failed
as above.

==============================================  ====================  ====================
Figure                                          Released statement    First statement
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
sign-off, timed endpoints                       35,394                35,554
sign-off, exceptions                            2                     3
sign-off, electrical                            pass                  fail (port_buffers)
==============================================  ====================  ====================

With the second statement OpenSTA left 160 endpoints unconstrained (the
gate SE pins) and sign-off's worst slacks were those of the released
statement. The functional figures of sign-off did not change in either.

Not checked
-----------

OpenSTA was run at SS and FF only, not at TT. No other timer than OpenSTA
and sign-off read either statement. The first statement names the scan-out
ANDs by the names that the stitching script gives them, so it reads only on
a layout from after stitching.

Closed in the ECO layout
------------------------

The alarm ECO, released as 1.2, moves the B pins of the eight scan-out ANDs
to the output of the port buffer ``input220`` and has shift constraints of
its own with the first statement. The released constraints are unchanged.
On the ECO layout of commit dd90a77, sign-off's electrical check passed
with port_buffers (0 ports), constrained found 0 unconstrained endpoints in
shift, and sdc, exceptions, clocks and slack passed. In OpenSTA the
unconstrained endpoints in shift went from 4,841 to 0 with the hand-off SDC
(the ``sdc-shift`` session of ``make check-views``, which now passes) and
from 4,720 to 0 with the constraints sourced. Sign-off timed 35,810
endpoints against 35,650, and its worst shift setup at SS is 2.532 ns
(run record of the alarm ECO, section Scan enable of the scan-out gates).
