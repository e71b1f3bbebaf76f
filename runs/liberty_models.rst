Liberty models against the extracted layout
===========================================

The specification asks that the SS, TT and FF models' port arcs agree with
the macro's extracted timing within 5 ps. ``make check-liberty``
(``checks/liberty_vs_layout.py`` with ``checks/port_timing.tcl``) times the
routed netlist with the SPEF of each corner in OpenSTA, and the Liberty
model of that corner inside a wrapper with the same ports, under the same
clock, input driver and output load, and compares 797 figures a corner:

- setup and hold of each input against ``clk``, for a rising and a falling
  data edge,
- clock to output of each output, late and early, for each output edge,
- the clock pin's own figures that the model has: insertion delay, minimum
  and maximum, for each edge, the worst high and low pulse width, the
  minimum period under the functional mode's setup uncertainty, and the
  pin's capacitance (judged through the insertion delay behind a BUFx4
  driver).

Thirty-six arcs a corner are left out because neither side has them:
``scan_en`` is held at 0 by the functional constraints from which the
models are written, and ``scan_out`` is then constant 0. The shift mode's
models, written later for the alarm ECO, have their own run record (Liberty
models of scan shift).

Result
------

The release run (``make signoff`` on a clean checkout of commit 6290aa8,
whose layout is that of commit ce96fcb) gave the first figures below. The
third attempt on the clock pulse width (commit b8df0dc) gave the second, by
``make views`` and ``make check-liberty`` on 4 threads, on a layout whose
routed DEF is byte for byte that of the release run.

======  ==========================================  =========================================  ================
Corner  Worst clock pin figure, release             Worst clock pin figure, commit b8df0dc     Worst port arc
======  ==========================================  =========================================  ================
SS      28.02 ps, pulse width behind the driver,    13.07 ps, pulse width behind the driver,   2.35 ps
        high                                        high
TT      16.37 ps, pulse width, high                 5.51 ps, pulse width, high                 2.30 ps
FF      12.29 ps, pulse width, high                 3.80 ps, pulse width, high                 2.21 ps
======  ==========================================  =========================================  ================

The worst port arc is ``cfg_in_data[23]`` setup at every corner, and no
port arc moved. Clock to output agrees within 0.37 ps, hold within 2.34 ps,
insertion delay within 0.19 ps and the minimum period within 0.36 ps
(913.26 ps on the layout, 913.62 ps in the SS model). The low pulse now
agrees within 1.81 ps at every corner. The high pulse still misses at SS
and TT, and ``make check-liberty`` fails on those two corners.

Split of the pulse width
------------------------

The pulse width figures are slacks. The model's clock pin holds one
``min_pulse_width`` table a pulse, and the model's slack is half the period
(492.31 ps) less that table's value. The layout's slack is that of the
worst clock sink in OpenSTA. The router's timer, in a views session on the
same extracted layout, gives the model's figures exactly, so the 28.02 ps
of the SS high pulse behind the driver can be split by comparing its
``report_check_types -min_pulse_width`` with OpenSTA's on the same netlist
and SPEF. The first three parts are read at
``g_lane[2].u_acc.g_chan[8].sum_high[76]``, the router's worst sink.

===================================================  ==========  ==========  ========
Part                                                 Model side  Layout      Share
===================================================  ==========  ==========  ========
the sink's own minimum pulse width (high)            56.76 ps    43.80 ps    12.95 ps
actual width, from the rise and fall insertion       483.85 ps   483.84 ps   -0.01 ps
clock reconvergence pessimism removed                none        16.47 ps    16.47 ps
worst sink, ``sum_high[76]`` of lane 2 on the model  427.10 ps   455.00 ps   -1.50 ps
side, ``sum_low[22]`` of lane 1 on the layout
the BUFx4 driver's slew at the clock pin             +0.12 ps    +0.24 ps    0.12 ps
total, behind the driver                             427.22 ps   455.24 ps   28.02 ps
===================================================  ==========  ==========  ========

The low pulse's 12.01 ps at SS is the reconvergence pessimism alone. At
``g_lane[2].u_acc.old_sum[62]``, the router's worst low sink, the two
timers read the same required width (52.54 ps) and the same actual width
(463.37 ps), and OpenSTA's figure without pessimism removal (410.83 ps)
equals the model's (410.84 ps).

Two causes remain, then. The router's timer removes no reconvergence
pessimism in a pulse width check. It keeps the whole early to late spread
of the clock tree, though the rising and falling edges of a pulse reach a
sink down the same path. The spread comes from the pin capacitance ranges of
the ASAP7 cells (the clock port's own net loads 1.89 fF early and 2.51 fF
late), which give every stage an early and a late delay with no derate
set, 14.63 and 14.78 ps at the first trunk buffer. Second, the scan
flip-flop ``SDFHx1`` carries two ``min_pulse_width`` groups on ``CLK``,
each under a ``when`` condition on D, SE and SI. In
``SDFHx1_ASAP7_75t_R`` at SS and 20 ps of slew, the high pulse needs
55.58 ps where D is 1 and SE is 0, and 42.25 ps where D is 0. The router's
timer takes the larger group. OpenSTA keeps the last group that it reads.
On a netlist of one ``SDFHx1_ASAP7_75t_R`` with a 30 ps clock slew it read
43.78 ps as the library stands and 56.75 ps with the two groups swapped. ``ICGx2`` has two
such groups as well, which differ in the low pulse.

Attempts
--------

The first attempt set the timer's pessimism removal to the same-pin mode in
the views session and changed no figure, because that timer removes none
in a pulse width check in either mode. The second wrote the model with
OpenSTA's own model writer from the routed DEF and the same SPEF. That
model gives setup and hold as single values with no input slew table, and
no pulse width or period on the clock pin, so it cannot serve as the
hand-off model.

The third attempt takes the reconvergence pessimism out in the views
session itself (``flow/scripts/views.tcl``). After the model is written,
the session lists every sink's pulse width check and reads each sink's
early and late rise and fall arrivals from the same extracted timing. It
first rebuilds each check's actual width from those arrivals and stops if
the two differ by more than 0.01 ps, so that a check which already holds a
credit cannot be credited twice. It then adds the smaller of the sink's
rise and fall spreads to its slack, as OpenSTA does, and shifts the clock
pin's ``min_pulse_width`` table of each pulse by the gain in the worst
slack. Every other line of the three models is unchanged. The credit, from
the views logs:

======  ============  ===========
Corner  High pulse    Low pulse
======  ============  ===========
SS      14.95 ps      12.03 ps
TT      10.86 ps      9.13 ps
FF      8.49 ps       7.36 ps
======  ============  ===========

Before and after, each figure as the model's slack against the layout's,
in ps:

======  ===============================  ====================  ====================
Corner  Figure                           Release               Commit b8df0dc
======  ===============================  ====================  ====================
SS      pulse width, high                427.10 / 455.00       442.05 / 455.00
SS      pulse width behind driver, high  427.22 / 455.24       442.17 / 455.24
SS      pulse width, low                 410.84 / 422.85       422.87 / 422.85
SS      pulse width behind driver, low   410.66 / 422.61       422.69 / 422.61
TT      pulse width, high                446.15 / 462.52       457.01 / 462.52
TT      pulse width behind driver, high  446.68 / 462.95       457.54 / 462.95
TT      pulse width, low                 439.10 / 448.25       448.23 / 448.25
TT      pulse width behind driver, low   438.54 / 447.77       447.67 / 447.77
FF      pulse width, high                455.81 / 468.10       464.30 / 468.10
FF      pulse width behind driver, high  456.18 / 468.34       464.67 / 468.34
FF      pulse width, low                 451.00 / 460.09       458.36 / 460.09
FF      pulse width behind driver, low   450.66 / 459.83       458.02 / 459.83
======  ===============================  ====================  ====================

What limits it
--------------

What is left is OpenSTA's reading of the conditional groups. To show that,
OpenSTA timed the same netlist and SPEF once more with copies of the
corner's sequential libraries in which the two ``min_pulse_width`` groups
of ``SDFHx1`` and ``ICGx2`` were swapped, so that it reads the larger one,
as the router's timer does. That run was a probe in the build folder and is
not part of the project. The models of commit b8df0dc then agree with the
layout within 0.19 ps:

======  ====================  ====================  ====================  ====================
Corner  High, model / layout  High behind driver    Low, model / layout   Low behind driver
======  ====================  ====================  ====================  ====================
SS      442.05 / 442.06       442.17 / 442.29       422.87 / 422.85       422.69 / 422.61
TT      457.01 / 456.99       457.54 / 457.42       448.23 / 448.25       447.67 / 447.77
FF      464.30 / 464.24       464.67 / 464.48       458.36 / 458.34       458.02 / 458.07
======  ====================  ====================  ====================  ====================

The models keep the larger group. Written with the smaller one, the high
pulse would pass the comparison, but the model would then allow a high
pulse about 13 ps shorter at SS than the library grants a flip-flop whose
D input is 1. More than 420 ps of pulse width slack remain at every corner,
so the pessimism carries no risk for the chip.

The pulse width of the models has now been missed by three different
attempts. It stays in ``signoff/pending`` under ``liberty_vs_layout`` with
its best figure, 13.07 ps at SS, and ``make check-liberty`` keeps failing
on SS and TT. ``make check-liberty LIBERTY_JUDGE=ports`` judges the 784
port arcs alone. It passed on the models of commit b8df0dc (2.35 ps at
worst), and the planted slow arc of sign-off's fault list is judged against
it.

Not checked
-----------

The stop on a width that does not match the arrivals was not seen to fire,
since no timer at hand gives a pulse width check with a credit in it. The
new models were read back by ``make check-views`` (the three Liberty
sessions passed) and ``make check-abutment`` gave the release figures
unchanged, but neither sign-off's fault list nor a whole sign-off run was
made on them.
