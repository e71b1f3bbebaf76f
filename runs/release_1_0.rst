Release 1.0
===========

Release 1.0 was built by ``make signoff`` on a clean checkout of commit
6290aa8 with an empty build folder. The flow ran on 8 threads
(``NUM_CORES``), sign-off on 8 (``-j 8``) and the own checks on 4 each, one
after another. The whole target took 21 min 52 s of wall time and 6,470 s
of user time. Sign-off's run took about 16 minutes of that, the longest
check (gate-level simulation) ending at 652 s and the planted faults taking
286 s more.

The rebuilt layout equals the one that earlier runs signed off: its routed
DEF, the SS Liberty model and the abstract LEF are byte for byte those of
the working build at the same commit, and ``make pin-table`` on it gives
the committed pin table unchanged.

Sign-off
--------

``signoff run signoff/osnr_monitor.toml --release --out build/signoff/full
-j 8``:

::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  design       14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  crossings    2 of 2 items passed
    PASS  macros       11 of 11 items passed
    PASS  bench        12 of 12 items passed
    PASS  coverage     3 of 3 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          20 of 20 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  goals        3 of 3 items passed
    PASS  faults       12 of 12 items passed
    PASS  record       16 of 16 items passed
    figures: bench_pilots_per_kcycle=4000 bench_passthrough_cycles=3 synth_cells=27360 die_area_um2=17253
      core_area_um2=16068 cell_area_um2=5659.2 wire_length_um=1.869e+05 power_mw=45.977 period_ns=0.98462
      setup_slack_ns=0.028192 hold_slack_ns=0.009693 timed_endpoints=35394 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS osnr_monitor: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

The lock check was not applicable because the clean checkout had no locked
copy of the limits beside it to compare with. The same release run in the
working tree at commit d0e6d54, which differs from 6290aa8 in documents
only, passed it (30 passed, faults 12 of 12, record 16 of 16). The record
check compared the run's figures with ``runs/signoff.csv`` and found all 16
within its bars, so the recorded figures stand unchanged.

Own checks
----------

::

    PASS floorplan: 17 items; utilisation 53.3%, chains 1072/1072/1072/1072/1072/1072/1072/1073
    PASS pins: 2 items; west and east edges abut cleanly
    PASS slvt_share: 2 items; SLVT 4.6%
    PASS layers: 4 items; highest signal layer M6, 2304 of 2903 M7 tracks free over the full height
    PASS clock_tree: 4 items; SS, 6_final.def, extracted parasitics of osnr_monitor_SS.spef,
      insertion 224.8 to 241.2 ps, skew 16.5 ps
    FAIL liberty_vs_layout: 3 of 3 corners differ by more than 5 ps
    PASS abutment: 3 items; SS view, setup 561.1 ps, hold 243.4 ps
    PASS abutment: 3 items; FF view, setup 746.0 ps, hold 97.0 ps
    FAIL views: 2 of 56 items failed in 2 of 11 sessions (gds: GDS SRAM cells; sdc-shift: shift check_setup)
    PASS osnr_reset_tb: 0 errors, seed 1, control outputs known from the reset on and 256 registers
      read after each of 2 resets
    PASS osnr_scan_tb: 0 of 8 chains broken, seed 1
    signoff: 10 passed, 2 failed

The summary line counts the sign-off run as one step beside the 11 own
checks, so 9 own checks passed. The two failures are the misses listed in
``signoff/pending``. The Liberty
comparison found every port arc within 2.35 ps, and the clock pin's pulse
width 12.29 to 28.02 ps more pessimistic in the models
(``runs/liberty_models.rst``):

::

    corner arcs worst_ps port arc result
    SS 797 28.02 clk driven_pulse_width_high FAIL
    TT 797 16.37 clk pulse_width_high FAIL
    FF 797 12.29 clk pulse_width_high FAIL

The read-back of the views failed on the SRAM cells of the GDS, which are
empty, and on the 4,841 registers behind clock gates that OpenSTA leaves
untimed under the shift SDC (``runs/views_readback.rst``). The pin report
of this run is in ``runs/pin_report.rst``.

Figures
-------

====================================  ==============================
Figure                                Release run
====================================  ==============================
setup slack, SS, func                 +28.2 ps
hold slack, FF                        +9.7 ps
power, TT                             46.0 mW (SRAMs estimated)
cells, synthesized                    27,360
die area                              17,253.4 um2
wire length                           186,900 um
clock insertion, SS, every sink       224.8 to 241.2 ps, skew 16.5 ps
abutment, SS and FF                   +561.1 / +243.4, +746.0 / +97.0 ps
Liberty port arcs, worst              2.35 ps (SS)
Liberty clock pulse width, worst      28.02 ps (SS), missed
====================================  ==============================

Not run here: the CI target (``make ci``), the IR drop search over bump alignments (the sign-off configuration feeds the
worst alignment found earlier), and the equivalence runs of the project
(``make equiv-place`` and ``equiv-final``), which ``make signoff`` does not
call; sign-off's own ``equiv`` check passed.
