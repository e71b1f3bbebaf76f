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
models are written, and ``scan_out`` is then constant 0. No model of the
shift mode exists.

Result
------

On the views of the release run (``make signoff`` on a clean checkout of
commit 6290aa8, whose layout is that of commit ce96fcb):

======  =======  =========================================  ==============================================
Corner  Figures  Worst port arc                             Worst clock pin figure
======  =======  =========================================  ==============================================
SS      797      2.35 ps, ``cfg_in_data[23]`` setup, rise   28.02 ps, pulse width behind the driver, high
TT      797      2.30 ps, ``cfg_in_data[23]`` setup, fall   16.37 ps, pulse width, high
FF      797      2.21 ps, ``cfg_in_data[23]`` setup, fall   12.29 ps, pulse width, high
======  =======  =========================================  ==============================================

Clock to output agrees within 0.37 ps, hold within 2.34 ps, insertion delay
within 0.19 ps and the minimum period within 0.36 ps (913.26 ps on the
layout, 913.62 ps in the SS model). Only the pulse width misses:

::

    clk pulse width, high: layout slack 455.00 ps, model 427.10 ps
      (layout 440.04 ps without clock reconvergence pessimism removal)
    clk pulse width, low: layout slack 422.85 ps, model 410.84 ps
      (layout 410.83 ps without clock reconvergence pessimism removal)

Cause
-----

The models are pessimistic, never optimistic. The router's own timer, in
the session that writes the views and on the same extracted layout, gives
exactly the models' figures: 427.09 ps of high pulse slack at
``g_lane[2].u_acc.g_chan[8].sum_high[76]`` and 410.84 ps of low pulse slack,
both with no clock reconvergence pessimism removed. OpenSTA removes 12 ps
of it from the low pulse, and reads the high pulse 13 ps wider still. The
difference therefore lies between the two timers, not between the model
and the layout, and the models carry what the router's timer sees.

Two changes were tried. Setting the timer's pessimism removal to the
same-pin mode in the views session changed no figure. A model written by
OpenSTA from the routed DEF and the same SPEF gives setup and hold as
single values with no input slew table, and no pulse width or period on the
clock pin, so it cannot serve as the hand-off model. Sign-off
itself reads 422.03 ps of pulse width slack at SS with its 5% derate, so the
clock has more than 400 ps to spare at every corner and the pessimism
carries no risk for the chip.

The miss stands in ``signoff/pending`` under ``liberty_vs_layout``, and
``make check-liberty`` keeps failing on it. ``make check-liberty
LIBERTY_JUDGE=ports`` judges the 784 port arcs alone. It passes, and the
planted slow arc of sign-off's fault list is judged against it.
