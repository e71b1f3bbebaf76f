Release 2.1
===========

Release 2.1 rebuilds the 150 GBd grade as a base for tape-out and for a
metal-only change after it (run record of the tape-out base). It was built
by ``make signoff`` on a clean checkout of commit e667acf with an empty
build folder, an empty HOME and the locked files beside it. ``make`` built
the released layout and its views, the ECO's layout and views from the
released routed database, and the grade from synthesis with its views.
``make signoff`` then ran each configuration's sign-off under the release
bars and its own checks: the released layout, the alarm ECO and the grade.
The flow ran on 8 threads, sign-off on 8 (``-j 8``), the ECO stage on 4
and the own checks' simulations on 4. The whole target took 4,506 s
(75 min 6 s) of wall time, with the CI run below beside it for its first
nine minutes and the grade's IR sweep for its first twelve.

All three layouts are rebuilt byte for byte. The released layouts' routed
DEFs have the MD5 sums of release 2.0, and the grade's routed DEF, and its
DEF at every stage, equal those of the working build from which its
figures were recorded at 8 threads:

=====================  ==================================  ==================================
Routed DEF             This run                            Reference
=====================  ==================================  ==================================
released layout        428f320df224c6bab4252f164994b80a    428f320df224c6bab4252f164994b80a (2.0)
alarm ECO              b80f8a7b2e76bfe71479544e17dddb35    b80f8a7b2e76bfe71479544e17dddb35 (2.0)
150 GBd grade          ad88e5fb62bc7f98844f04a89674c518    ad88e5fb62bc7f98844f04a89674c518 (working build, 7755605)
=====================  ==================================  ==================================

The grade's layout of release 2.0 (routed DEF 140c9046...) is replaced and
rebuilds from commit e1e04c3.

Sign-off
--------

The three configurations passed every check:

::

    SIGNOFF PASS osnr_monitor: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS osnr_monitor_alarm: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS osnr_monitor_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  faults       14 of 14 items passed, 271 s      (released)
    PASS  faults       19 of 19 items passed, 406 s      (ECO)
    PASS  faults       14 of 14 items passed, 318 s      (grade)
    PASS  record       16 of 16 items passed, 0 s        (grade)

The figures lines:

::

    released: synth_cells=27360 cell_area_um2=5659.2 wire_length_um=1.869e+05 power_mw=45.977
      period_ns=0.98462 setup_slack_ns=0.028192 hold_slack_ns=0.009693 timed_endpoints=35394
    ECO: synth_cells=27709 cell_area_um2=5724.3 wire_length_um=2.0294e+05 power_mw=46.108
      period_ns=0.98462 setup_slack_ns=0.027941 hold_slack_ns=0.008651 repair_buffers=157
    grade: synth_cells=28094 cell_area_um2=5797.5 wire_length_um=2.04e+05 power_mw=53.528
      period_ns=0.85333 setup_slack_ns=0.025281 hold_slack_ns=0.012231 timed_endpoints=36046

The released and ECO figures are those of release 2.0. The grade's equal
the rows that its ``--record --only`` run wrote into ``runs/signoff.csv``
before this run. Its slack items: setup +25.3 ps at SS, +128.5 ps at TT
and +184.2 ps at FF in operation, +2.56 ns at SS in shift; hold +30.9,
+18.4 and +12.2 ps. The released configuration has one fault more than in
release 2.0, the core one grid step lower that the floorplan check's
starting utilization must catch.

Own checks
----------

``make signoff`` counted 13 steps passed and 4 failed, the failures being
the listed misses:

=================  ====================================  =========================================
Configuration      Own checks                            Failed, each listed in ``signoff/pending``
=================  ====================================  =========================================
released layout    10 of 12                              Liberty pulse width, views (GDS SRAMs and
                                                         the shift SDC in OpenSTA)
alarm ECO          9 of 12                               Liberty pulse width, func and shift, views
150 GBd grade      9 of 13                               starting utilization 52.68%, Liberty pulse
                                                         width, func and shift, views (GDS SRAMs)
=================  ====================================  =========================================

The grade's checks, from this run:

::

    FAIL  starting utilisation: 28099 cells and SRAMs of the synthesized netlist 8465.4 um2
          in a core of 16068.3 um2, 52.68% (52% within 0.5 points)
    placed utilisation: placed cells, taps and SRAMs 53.9% of the core, 54.6% with the
          spare cells' 101.5 um2 (reported)
    pass  skew: 23.2 ps, from 213.9 ps at g_lane[3].u_acc.old_sum[77]$_DFF_P_ (at most 80 ps)
    pass  window rule: least 4 groups in a 30 um window, over 14973 windows (at least 4)
    pass  SLVT share: 2190 SLVT of 32344 cells, 6.8% (at most 35%)
    PASS pin compare: die area and all 208 of 208 pins equal to the reference
    PASS abutment: SS view at 853.333 ps, setup 393.2 ps, hold 281.6 ps
    chain 0: 1094 flip-flops ... chain 7: 1095 flip-flops; PASS osnr_scan_tb: 0 of 8 chains broken

CI
--

``.ci/run`` on a clean clone of e667acf with an empty HOME and a clean
environment: ``ci: 11 passed, 0 failed``, 504 s. It runs the grade's flow
to placement with its spare cells, the placed netlist's proof, the early
sign-off run and the grade's floorplan and scan items.

Not run
-------

The IR drop at the 12 bump alignments ran on the working build's layout,
byte for byte this run's (run record of the tape-out base), not in this
run. The hold buffer report and the spare report were run on the working
build.
