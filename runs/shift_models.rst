Liberty models of scan shift
============================

The hand-off Liberty models covered the functional mode only, so a chip
team could not time scan shift across the array from the views. ``make
eco-views`` now also writes ``osnr_monitor_shift_SS.lib``, ``_TT`` and
``_FF`` from the alarm ECO's routed database, one session a corner, under
the ECO's shift constraints (``eco/shift.sdc``) less the ports' driving
cells. Each session reads the SPEF that the functional session of its
corner extracted, removes the derates as the functional one does, and
applies the same pulse width credit (14.98 ps high and 11.37 ps low at SS,
as in the functional session). The library is named
``osnr_monitor_shift_SS`` (and so on), and the cell keeps the name
``osnr_monitor``.

The shift constraints come from the ECO and not from the release, because
the release's shift SDC holds ``scan_en`` at 1 on the port and leaves the
flip-flops behind the clock gates untimed in OpenSTA (run record of the
view read-back). The ECO's holds 8,649 pins at 1 instead, the SE pins of
the 8,641 scan flip-flops and the B pins of the eight scan-out gates. The ``scan_en`` port then drives 160
timed endpoints, every one of them the SE pin of an ``ICGx2`` clock gate.

Comparison
----------

``make eco-check-liberty-shift`` runs the functional models' comparison
(``checks/liberty_vs_layout.py``, with its 5 ps bound) on the shift models
and the shift SDC view. The script now takes each mode's case analysis
from the SDC view it is given, where it held ``scan_en`` at 0 before. The
routed netlist gets every line, and the model's wrapper only those on
ports. On the functional views its six figure files came out byte for byte
as before the change. In shift no port is constant, so all 820 port arcs
and 13 clock pin figures are compared at each corner.

Commands, on the content of commit eba8d3a, 4 threads a session:

::

    make eco-views
    make eco-check-liberty-shift
    make eco-check-liberty-shift LIBERTY_JUDGE=ports
    make eco-fault-shift
    make eco-own-checks

Lines of the comparison:

::

      FAIL  SS: 833 arcs compared, 2 differ by more than 5 ps; worst 13.06 ps at clk pulse width behind the driver, high
              820 port arcs, worst 2.36 ps at cfg_in_data[23] setup, rise
      FAIL  TT: 833 arcs compared, 2 differ by more than 5 ps; worst 5.51 ps at clk pulse width, high
              820 port arcs, worst 2.29 ps at cfg_in_data[23] setup, fall
      pass  FF: 833 arcs compared, 0 differ by more than 5 ps; worst 2.65 ps at clk pulse width, high
              820 port arcs, worst 2.20 ps at cfg_in_data[23] setup, fall
    FAIL liberty_vs_layout: 2 of 3 corners differ by more than 5 ps

The worst difference of each group, in ps, against the 5 ps bound:

======  =========  ==============  ==============  ================  ==============  ======
Corner  Port arcs  ``scan_in``     ``scan_en``     ``scan_out``      Clock pin       Result
                   setup and hold  setup and hold  clock to output   figures
======  =========  ==============  ==============  ================  ==============  ======
SS      2.36       1.11            0.13            0.95              13.06           FAIL
TT      2.29       1.23            0.25            0.50              5.51            FAIL
FF      2.20       1.02            0.20            0.35              2.65            pass
======  =========  ==============  ==============  ================  ==============  ======

Judged on the port arcs alone (``LIBERTY_JUDGE=ports``) the shift models
pass at every corner, worst 2.36 ps. Insertion delay agrees within 0.19 ps
and the minimum period within 0.33 ps (913.29 ps on the layout and
913.62 ps in the SS model). That period is the functional one, because the
shift constraints hold only SE and still time the D inputs of the scan
flip-flops.

Pulse width miss
----------------

The high pulse misses at SS and TT by the same amounts as in the
functional models, and for the same cause. ``SDFHx1`` carries two
conditional ``min_pulse_width`` groups on its clock, one for a flip-flop
that will store 1 (D with SE low, or SI with SE high) and one for 0. Both
conditions remain possible in shift. The views session takes the larger
group and OpenSTA the last one it reads, which at the worst sinks of each
side gives a required high pulse of 56.78 ps in the views session
(``g_lane[2].u_acc.g_chan[8].sum_high[76]``) against 43.84 ps in OpenSTA
(``g_lane[1].u_acc.g_chan[8].sum_low[22]``). The credit for the
reconvergence pessimism is the functional session's, so the rest of the
difference is the same too. More than 2,400 ps of pulse width slack remain
at every corner in shift. The miss is added to ``liberty_vs_layout`` in
``signoff/pending``. No new attempt was made on it.

Checks seen to fail
-------------------

``make eco-fault-shift`` plants two faults in a copy of the views under
``build/eco/faults``. With every delay of ``scan_out[0]`` 0.9 ns slower in
the SS shift model (``plant.py slow-scan-arc``), the comparison of port
arcs failed on that arc alone:

::

      FAIL  SS: 833 arcs compared, 4 differ by more than 5 ps; worst 900.38 ps at scan_out[0] clock to output, early, rise
              scan_out[0] clock to output, late, rise: layout slack 4508.92 ps, model 3608.65 ps
      pass  TT: 833 arcs compared, 0 differ by more than 5 ps; worst 2.29 ps at cfg_in_data[23] setup, fall
      pass  FF: 833 arcs compared, 0 differ by more than 5 ps; worst 2.20 ps at cfg_in_data[23] setup, fall
    FAIL liberty_vs_layout: 1 of 3 corners differ by more than 5 ps

With the functional SS model in place of the shift one, the read-back
failed on the library name and on the missing scan arcs:

::

      FAIL  SS shift Liberty cell: 1 library (osnr_monitor_SS, osnr_monitor_shift_SS expected), 1 cell (osnr_monitor)
      FAIL  SS shift Liberty arcs: 161 setup and 161 hold arcs on 161 inputs, 70 clock to output arcs on 35 outputs, 1 max clock tree path, 1 min clock tree path, 1 period, 1 width; 9 pins without arcs (clk excepted)

The comparison also stopped at once on an edited copy of the shift SDC view
with two pins in one case analysis line (``unparsed case analysis``) and on
one with no case analysis at all (``no case analysis``). The sign-off fault
list of the ECO does not hold any of these faults yet.

Read-back
---------

``make eco-check-views`` reads the three shift models in sessions of their
own. Each holds one library of the expected name and one cell
``osnr_monitor`` with the netlist's 206 pins, 162 setup and 162 hold arcs
and 86 clock to output arcs on 43 outputs, so every port has its arcs. The
read-back gave 68 items in 14 sessions, and only the known item failed
(``GDS SRAM cells``, run record of the view read-back).

Own checks
----------

``make eco-own-checks`` now runs the shift comparison as ``liberty-shift``
and the read-back with the shift models. It took 8 min 9 s and gave
``eco-own-checks: 9 passed, 3 failed``. The three failures are the listed
misses, the functional and shift models' high pulse width (13.06 ps at SS
for each) and the empty SRAM cells of the GDS. Before this change the run
had eleven checks, of which two failed on the same misses.

Not checked
-----------

No sign-off run was made on these models, and the abutment timing reads
the functional models only. The shift models were compared with the
extracted layout under the comparison's own port conditions (input delay 0,
a BUFx4 driver, 4 fF of load), not under the shift SDC's port budgets.
