Release 1.1
===========

Release 1.1 was built by ``make signoff`` on a clean checkout of commit
4687641 with an empty build folder and the locked files beside it. The flow
ran on 8 threads (``NUM_CORES``), sign-off on 8 (``-j 8``) and the own
checks on 4 each, one after another. The whole target took 25 min 33 s of
wall time, of which sign-off's run took about 18 minutes, the longest check
(gate-level simulation) ending at 699 s and the planted faults taking
362 s more. ``make worst-paths`` ran afterwards in the same checkout.

The layout is that of release 1.0. The rebuilt routed DEF is byte for byte
that of the working build, whose layout is that of commit ce96fcb. Release
1.1 changed the views script (the clock pin's pulse width in the Liberty
models), the documents and the run records, and added the reports ``make
clock-split``, ``make placement-units`` and ``make worst-paths``.

Sign-off
--------

``signoff run signoff/osnr_monitor.toml --release --out build/signoff/full
-j 8``:

::

    PASS  lock         2 of 2 items passed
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
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          20 of 20 items passed
    PASS  bench        12 of 12 items passed
    PASS  macros       11 of 11 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      18 of 18 items passed
    PASS  goals        3 of 3 items passed
    PASS  faults       12 of 12 items passed
    PASS  record       16 of 16 items passed
    figures: bench_pilots_per_kcycle=4000 bench_passthrough_cycles=3 synth_cells=27360 die_area_um2=17253
      core_area_um2=16068 cell_area_um2=5659.2 wire_length_um=1.869e+05 power_mw=45.977 period_ns=0.98462
      setup_slack_ns=0.028192 hold_slack_ns=0.009693 timed_endpoints=35394 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS osnr_monitor: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Own checks
----------

::

    PASS floorplan: 17 items; utilisation 53.3%, chains 1072/1072/1072/1072/1072/1072/1072/1073
    PASS pins: 2 items; west and east edges abut cleanly
    PASS slvt_share: 2 items; SLVT 4.6%
    PASS layers: 4 items; highest signal layer M6, 2304 of 2903 M7 tracks free over the full height
    PASS clock_tree: 4 items; SS, 6_final.def, extracted parasitics of osnr_monitor_SS.spef,
      insertion 224.8 to 241.2 ps, skew 16.5 ps
      FAIL  SS: 797 arcs compared, 2 differ by more than 5 ps; worst 13.07 ps at clk pulse width behind the driver, high
      FAIL  TT: 797 arcs compared, 2 differ by more than 5 ps; worst 5.51 ps at clk pulse width, high
      pass  FF: 797 arcs compared, 0 differ by more than 5 ps; worst 3.80 ps at clk pulse width, high
    FAIL liberty_vs_layout: 2 of 3 corners differ by more than 5 ps
    PASS abutment: 3 items; SS view, setup 561.1 ps, hold 243.4 ps
    PASS abutment: 3 items; FF view, setup 746.0 ps, hold 97.0 ps
    FAIL views: 2 of 56 items failed in 2 of 11 sessions (gds: GDS SRAM cells; sdc-shift: shift check_setup)
    PASS osnr_reset_tb: 0 errors, seed 1, control outputs known from the reset on and 256 registers
      read after each of 2 resets
    PASS osnr_scan_tb: 0 of 8 chains broken, seed 1
    signoff: 10 passed, 2 failed

The summary line counts the sign-off run as one step beside the 11 own
checks, so 9 own checks passed. The two failures are the misses listed in
``signoff/pending``. Every port arc of the Liberty models is within 2.35 ps
of the extracted layout, and the clock pin's pulse width is now within
5 ps at FF and 13.07 ps off at SS after the third attempt (run record of
the Liberty models). The views miss on the empty SRAM cells of the GDS and
on the 4,841 registers behind clock gates that OpenSTA leaves untimed under
the shift SDC (run record of the scan shift constraints).

Worst paths
-----------

``make worst-paths`` times the release layout again in OpenSTA on
sign-off's extracted parasitics with the functional constraints, and gave
sign-off's worst slacks exactly (+28.19 and +9.69 ps). Each path is split
into the launch register's clock to output, the other cells, the wires,
the capture clock's arrival less the launch clock's (for an input, less
the clock arrival of the register that the port budget counts from), the
reconvergence pessimism given back, and the library's setup or hold time.
All figures are in ps.

Setup at SS, functional mode:

=================================  =============================  =====  ======  ===========  =====  =====  =====  =====
Start                              End                            Slack  Clock   Cells        Wires  Skew   CRPR   Setup
                                                                         to out
=================================  =============================  =====  ======  ===========  =====  =====  =====  =====
``g_lane[2].u_lane.s1_t_prev[1]``  ``g_lane[2].u_lane.s2_u[20]``  +28.2  81.1    791.3 in 21  2.5    -41.6  +21.9  -31.7
``g_lane[3].u_lane.s1_t_prev[1]``  ``g_lane[3].u_lane.s2_u[20]``  +28.3  78.5    799.6 in 18  3.7    -33.7  +21.9  -32.8
``g_lane[2].u_lane.s1_t_prev[1]``  ``g_lane[2].u_lane.s2_u[21]``  +28.9  81.1    791.1 in 22  2.7    -41.6  +21.9  -31.1
``g_lane[3].u_lane.s1_t_prev[1]``  ``g_lane[3].u_lane.s2_u[21]``  +31.2  78.5    809.5 in 19  3.7    -33.7  +21.9  -19.9
``g_lane[1].u_lane.s1_t[0]``       ``g_lane[1].u_lane.s2_u[21]``  +31.9  144.2   730.5 in 20  2.6    -34.8  +21.7  -32.2
=================================  =============================  =====  ======  ===========  =====  =====  =====  =====

All five are the tangential-error product u = t t' of a lane, a multiply
that synthesis built with a full-adder chain (five to seven full adders a
path), and cell delay dominates: about
800 ps of the 984.6 ps period, against 2.5 to 3.7 ps of wire. The lanes'
product registers also meet a clock skew of 34 to 42 ps in the wrong
direction, since the capture registers hang on earlier leaves than the
launch registers, and half of it comes back as reconvergence pessimism. The
fifth path starts at a register with a large load (clock to output
144.2 ps). Of the 19 to 23 cells on each path, none to four are SLVT and the rest
LVT and RVT (the full adders are RVT), and SLVT is 4.6% of the block's
cells against the specification's cap of 35%. The first step for more
margin would be SLVT on these chains, and the second would be to clock the
launch and capture registers of the stage from one branch of the tree.

Hold at FF, functional mode:

===============================================  ================================================  =====  ======  ===========  =====  =====  ======  ====
Start                                            End                                               Slack  Clock   Cells        Wires  Skew   CRPR    Hold
                                                                                                          to out
===============================================  ================================================  =====  ======  ===========  =====  =====  ======  ====
``pilot_i[24]``                                  ``g_lane[2].u_lane.pin_i[4]`` (D)                 +9.7   \       48.0 in 3    0.7    +24.6  0.0     +7.7
``g_lane[3].u_acc.g_chan[9].sum_low[14]``        ``g_lane[3].u_acc.g_chan[8].sum_low[18]`` (SI)    +9.9   35.9    36.6 in 3    3.2    +64.9  -11.2   +4.1
``u_est.square_rows[0][22]``                     ``u_est.state_noise[23]`` (SI)                    +10.0  40.3    0.0 in 0     0.1    +24.0  -8.8    +7.1
``g_lane[1].u_acc.g_chan[3].sum_high[71]``       ``g_lane[1].u_acc.g_chan[1].sum_high[71]`` (SI)   +10.1  34.7    36.7 in 3    2.4    +59.5  -8.8    +5.0
``g_lane[0].u_acc.g_chan[6].sum_high[66]``       ``g_lane[0].u_acc.g_chan[9].sum_high[64]`` (SI)   +10.2  37.1    37.7 in 3    3.5    +67.8  -11.4   +3.7
===============================================  ================================================  =====  ======  ===========  =====  =====  ======  ====

The worst hold path is a pilot input into its lane's pin register, whose
clock arrives 24.6 ps after that of the register the port budget counts
from, and two hold buffers and the port buffer (48 ps) cover it. The other
four are scan links (Q to SI) between channels of a bank or of the
estimator, where the capture flip-flop lies behind another clock gate and
its clock arrives 24 to 68 ps late. Clock skew dominates them, and the
repair's hold buffers (three on each bank link) hold them just above the
repair margin of 10 ps.

Figures
-------

====================================  ==============================
Figure                                Release run
====================================  ==============================
setup slack, SS, func                 +28.2 ps
setup slack, SS, shift                +2.60 ns
hold slack, FF                        +9.7 ps
power, TT                             46.0 mW (SRAMs estimated)
cells, synthesized                    27,360
die area                              17,253.4 um2
wire length                           186,900 um
clock insertion, SS, every sink       224.8 to 241.2 ps, skew 16.5 ps
abutment, SS and FF                   +561.1 / +243.4, +746.0 / +97.0 ps
Liberty port arcs, worst              2.35 ps (SS)
Liberty clock pulse width, worst      13.07 ps (SS), 5.51 (TT), 3.80 (FF)
====================================  ==============================

Not run here: the CI target (``make ci``), the IR drop search over bump
alignments (the configuration feeds the worst alignment found earlier), and
the project's equivalence runs (``make equiv-place`` and ``equiv-final``),
which ``make signoff`` does not call. Sign-off's own ``equiv`` check passed.
