Release 1.2
===========

Release 1.2 adds the per-channel OSNR alarm (THRESHOLD at 0x06, ALARM0 and
ALARM1 at 0x0C and 0x0D) to the layout of release 1.1 as an ECO. It was
built by ``make signoff`` on a clean checkout of commit 6deb205 with an
empty build folder and the locked files beside it. ``make`` built the
released layout and its views, then the ECO's layout and views from the
released routed database. ``make signoff`` then ran the released
configuration's sign-off under the release bars and its own checks, and
the ECO configuration's sign-off under the release bars and its own checks.
The flow ran on 8 threads, sign-off on 8 (``-j 8``), the ECO stage on 4 and
the own checks on 4 each. The whole target took 42 min 0 s of wall time.

The released layout is rebuilt byte for byte: its routed DEF equals that of
release 1.1. The ECO's routed DEF equals that of the working build from
which the ECO's figures were recorded (``--record`` run at commit acf3eb1).

Sign-off
--------

Both configurations passed every check:

::

    SIGNOFF PASS osnr_monitor: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS osnr_monitor_alarm: 31 passed; not applicable: antenna, rebuilt, levels

The ECO configuration's run, ``signoff run signoff/osnr_monitor_alarm.toml
--release --out build/signoff/eco -j 8``:

::

    PASS  lock         2 of 2 items passed
    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  macros       11 of 11 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  frozen       7 of 7 items passed
    PASS  corners      11 of 11 items passed
    PASS  design       14 of 14 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       10 of 10 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          20 of 20 items passed
    PASS  rtl          7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        15 of 15 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        9 of 9 items passed
    PASS  faults       3 of 3 items passed
    PASS  record       17 of 17 items passed
    figures: bench_pilots_per_kcycle=4000 bench_passthrough_cycles=3 synth_cells=27709 die_area_um2=17253
      core_area_um2=16068 cell_area_um2=5724.3 wire_length_um=2.0294e+05 power_mw=46.108 period_ns=0.98462
      setup_slack_ns=0.027941 hold_slack_ns=0.008651 timed_endpoints=35810 exceptions=3 excepted_endpoints=0
      repair_buffers=157

The frozen check found no change of ports, pins, pin order, outline,
placement or clock tree against the released routed DEF, beyond the names
under ``except``. The released configuration's run gave the figures of
release 1.1 unchanged (record 16 of 16).

Own checks
----------

The released layout's 11 own checks gave the results of release 1.1: 9
passed, and the Liberty clock pulse width and the views (empty SRAM cells
in the GDS, and the shift SDC in OpenSTA) failed as listed. The ECO's own
checks (``make eco-own-checks``):

::

    PASS floorplan: 4 items; chains 1080/1080/1080/1080/1080/1080/1080/1081
    PASS floorplan: 13 items; utilisation 53.3%
    PASS pins: 2 items; west and east edges abut cleanly
    PASS layers: 4 items; highest signal layer M6, 2304 of 2903 M7 tracks free over the full height
    PASS slvt_share: 2 items; SLVT 5.5%
    PASS clock_tree: 6 items; SS, 6_final.def, extracted parasitics of osnr_monitor_SS.spef,
      insertion 225.1 to 242.8 ps, skew 17.6 ps
      FAIL  SS: 797 arcs compared, 2 differ by more than 5 ps; worst 13.06 ps at clk pulse width behind the driver, high
      FAIL  TT: 797 arcs compared, 2 differ by more than 5 ps; worst 5.50 ps at clk pulse width, high
    FAIL liberty_vs_layout: 2 of 3 corners differ by more than 5 ps
    PASS abutment: 3 items; SS view, setup 563.9 ps, hold 242.4 ps
    PASS abutment: 3 items; FF view, setup 747.4 ps, hold 96.7 ps
    FAIL views: 1 of 56 items failed in 1 of 11 sessions (gds: GDS SRAM cells)
    PASS osnr_scan_tb: 0 of 8 chains broken, seed 1
    PASS osnr_reset_tb: 0 errors, seed 1, control outputs known from the reset on and 256 registers
      read after each of 2 resets
    eco-own-checks: 9 passed, 2 failed
    signoff: 11 passed, 3 failed

The chain items run on the ECO's layout and the floorplan's utilisation
and keep-out items on the released placed layout, which the ECO leaves as
it was. The clock tree check found the 64 new flip-flops on leaves that no
clock gate drives. The reset check ran on the patched RTL. The summary line
counts the two sign-off runs as steps beside the 11 and 11 own checks. The
three failures are the misses listed in ``signoff/pending``: the Liberty
pulse width of both layouts, and the views of the released layout (empty
SRAM cells, shift SDC) and of the ECO (empty SRAM cells only, since the
ECO's shift SDC keeps ``scan_en`` free at the port).

Before and after
----------------

================================  ==========================  ==========================
Figure                            Release 1.1 layout          Alarm ECO, release 1.2
================================  ==========================  ==========================
setup slack, SS, func             +28.2 ps                    +27.9 ps
setup slack, TT / FF              +126.7 / +169.2 ps          +127.6 / +170.2 ps
setup slack, SS, shift            +2.60 ns                    +2.53 ns
hold slack, SS / TT / FF          +30.1 / +19.7 / +9.7 ps     +30.7 / +19.7 / +8.7 ps
worst hold path at FF             ``pilot_i[24]`` into its    a scan link into
                                  lane's pin register         ``u_cfg.chan_mask[35]``
clock skew, sign-off              15.7 ps                     16.6 ps
insertion, every sink (check)     224.8 to 241.2 ps           225.1 to 242.8 ps
port skew, SS                     5.0 ps                      5.2 ps
power, TT                         46.0 mW                     46.1 mW
IR drop, VDD / VSS                1.40% / 1.33%               1.40% / 1.33%
cells, synthesized                27,360                      27,709
registers                         8,577                       8,641
cells placed                      31,653                      32,117
cells added / removed / moved     \                           1,466 / 1,002 / 0
nets rerouted                     \                           4,709
repair buffers                    \                           157
wire length                       186,904 µm                  202,936 µm
SLVT share                        4.6%                        5.5%
scan chains                       7 x 1,072, 1 x 1,073        7 x 1,080, 1 x 1,081
timed endpoints / exceptions      35,394 / 2                  35,810 / 3
OpenSTA unconstrained in shift,   4,841                       0
hand-off SDC
abutment, SS                      +561.1 / +243.4 ps          +563.9 / +242.4 ps
abutment, FF                      +746.0 / +97.0 ps           +747.4 / +96.7 ps
Liberty pulse width, SS           13.07 ps                    13.06 ps
DRC markers not judged            34,987                      36,561
================================  ==========================  ==========================

Figures are those of this run's two sign-off runs and own checks, and the
wire length and timed endpoints of sign-off's figures line. The ECO's
goals bound the change at the plan's figures (cells added at most 1,609,
removed 1,002, moved 0, resized 0, nets rerouted at most 5,500, repair
buffers at most 300), and all held.

Not run here: the CI target, which passed on a clean clone of commit
fd59237 with an empty HOME in 316 s (6 steps), the project's equivalence
runs (``make equiv-eco-final`` proved the ECO's routed netlist equal to the
patched RTL in the run record of the alarm ECO, and sign-off's own
``equiv`` check passed in both runs), and the IR drop search over bump
alignments, since both configurations feed the worst alignment found for
the released layout.
