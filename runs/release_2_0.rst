Release 2.0
===========

Release 2.0 adds the 150 GBd grade, the block of release 1.2 at 1.171875
GHz (853.333 ps at SS) in a layout of its own (run record of the 150 GBd
grade). It was built by ``make signoff`` on a clean checkout of commit
44d1387 with an empty build folder, an empty HOME and the locked files
beside it. ``make`` built the released layout and its views, the ECO's
layout and views from the released routed database, and the grade from
synthesis with its views. ``make signoff`` then ran each configuration's
sign-off under the release bars and its own checks: the released layout,
the alarm ECO and the grade. The flow ran on 8 threads, sign-off on 8
(``-j 8``), the ECO stage on 4 and the own checks' simulations on 4. The
whole target took 4,538 s (75 min 38 s) of wall time, with the CI run below
beside it for its first ten minutes.

Both released layouts are rebuilt byte for byte. The routed DEFs of this
run have the MD5 sums of release 1.3 and 1.2, and the grade's is that of
its earlier builds:

=====================  ==================================  ==================================
Routed DEF             This run                            Release 1.3
=====================  ==================================  ==================================
released layout        428f320df224c6bab4252f164994b80a    428f320df224c6bab4252f164994b80a
alarm ECO              b80f8a7b2e76bfe71479544e17dddb35    b80f8a7b2e76bfe71479544e17dddb35
150 GBd grade          140c9046b97d67407531541b7dd98e7e    (new; equal to commits e80c00f and 3efe097)
=====================  ==================================  ==================================

Sign-off
--------

The three configurations passed every check:

::

    SIGNOFF PASS osnr_monitor: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS osnr_monitor_alarm: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS osnr_monitor_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  faults       13 of 13 items passed, 292 s      (released)
    PASS  faults       19 of 19 items passed, 444 s      (ECO)
    PASS  bench        15 of 15 items passed, 544 s      (grade)
    PASS  faults       12 of 12 items passed, 302 s      (grade)
    PASS  record       16 of 16 items passed, 0 s        (grade)

The figures lines:

::

    released: synth_cells=27360 cell_area_um2=5659.2 wire_length_um=1.869e+05 power_mw=45.977
      period_ns=0.98462 setup_slack_ns=0.028192 hold_slack_ns=0.009693 timed_endpoints=35394
    ECO: synth_cells=27709 cell_area_um2=5724.3 wire_length_um=2.0294e+05 power_mw=46.108
      period_ns=0.98462 setup_slack_ns=0.027941 hold_slack_ns=0.008651 repair_buffers=157
    grade: synth_cells=28094 cell_area_um2=5822.7 wire_length_um=1.96e+05 power_mw=53.389
      period_ns=0.85333 setup_slack_ns=0.032677 hold_slack_ns=0.011774 timed_endpoints=35810

The released and ECO figures are those of release 1.3. The grade's equal
the rows that its ``--record`` run wrote into ``runs/signoff.csv`` before
this run, as the record check shows. Its slack items, from the same report:
setup +32.7 ps at SS, +150.2 ps at TT and +201.9 ps at FF in operation, and
+2.52 ns at SS in shift; hold +30.3, +19.8 and +11.8 ps at SS, TT and FF;
the east outputs' setup +46.9 ps at SS and hold +33.0 ps at FF; IR drop
1.62% on VDD and 1.55% on VSS at the west history SRAM; port skew 8.2 ps at
SS. The grade's twelve faults are the own checks' (a flipped SRAM, a pin
pair moved from release 1.2's place, SLVT everywhere, a signal on M7, an
unclocked SRAM, slow packet and scan-out arcs in the Liberty and abutment
views, a constraint script sourced from the view SDC, a broken chain, a
missing reset) and the write-edge bypass, which fails the bench.

Own checks
----------

The released layout's twelve own checks: ten passed, and ``check-liberty``
and ``check-views`` failed as listed. The
ECO's gave 9 of 12 as in release 1.3. The grade's:

::

    tools: none of tools/own_names.txt outside tools/
    PASS floorplan: 17 items; utilisation 53.9%, chains 1080/1080/1080/1080/1080/1080/1080/1081
    PASS pins: 2 items; west and east edges abut cleanly
    PASS pin compare: die area and all 208 of 208 pins equal to the reference
    PASS layers: 4 items; highest signal layer M6, 2304 of 2903 M7 tracks free over the full height
    PASS slvt_share: 2 items; SLVT 7.5%
    PASS clock_tree: 4 items; SS, 6_final.def, extracted parasitics of osnr_monitor_SS.spef,
      insertion 211.4 to 240.4 ps, skew 29.0 ps
    fast-own-checks: liberty FAILED
      FAIL  SS: 797 arcs compared, 2 differ by more than 5 ps; worst 13.06 ps at clk pulse width behind the driver, high
      FAIL  TT: 797 arcs compared, 2 differ by more than 5 ps; worst 5.52 ps at clk pulse width, high
    fast-own-checks: liberty-shift FAILED
      FAIL  SS: 833 arcs compared, 2 differ by more than 5 ps; worst 13.05 ps at clk pulse width behind the driver, high
      FAIL  TT: 833 arcs compared, 2 differ by more than 5 ps; worst 5.52 ps at clk pulse width, high
    PASS abutment: 3 items; SS view at 853.333 ps, setup 403.9 ps, hold 279.6 ps
    PASS abutment: 3 items; FF view at 853.333 ps, setup 609.0 ps, hold 113.3 ps
    FAIL views: 1 of 68 items failed in 1 of 14 sessions (gds: GDS SRAM cells)
    PASS osnr_reset_tb: 0 errors, seed 1, control outputs known from the reset on and 256 registers
      read after each of 2 resets
    PASS osnr_scan_tb: 0 of 8 chains broken, seed 1
    fast-own-checks: 9 passed, 3 failed
    signoff: 13 passed, 4 failed

The pin compare is against release 1.2's routed layout (the ECO's), pin by
pin; it prints one line a pin. The grade's port arcs agreed within 2.06 ps
at SS, 1.97 ps at TT and 1.78 ps at FF (functional models) and 2.06, 1.98
and 1.78 ps (shift models); their FF corners passed (clock pin 4.20 ps).
The summary line counts three sign-off runs and three sets of own checks
as 17 steps; the four failures are the misses listed in
``signoff/pending``: the Liberty clock pulse width of every layout and the
views of each (empty SRAM cells; the released layout's shift SDC in
OpenSTA). ``make`` exited 2 on the failed steps, as it must.

The CI target
-------------

``.ci/run`` on a separate clean clone of commit 44d1387 with an empty HOME,
running beside this release run, gave ``ci: 11 passed, 0 failed`` in 573 s
(9 min 33 s), under the 20 minutes asked for. The grade's function checks
in it ended their bench at 76 s, mutants at 137 s and coverage at 140 s.

Not run here
------------

The project's equivalence runs of the grade (``make fast-equiv-place`` and
``fast-equiv-final`` passed on the same layout, routed DEF 140c9046..., in
the working folder; sign-off's ``equiv`` and ``rtl``
passed here); the IR drop over bump alignments (run on the grade's layout
in the run record of the 150 GBd grade, section IR drop); and the
four-state bench targets.
