Own checks on the alarm ECO
===========================

The alarm ECO adds 64 flip-flops (24 THRESHOLD and 40 ALARM bits) to the
released routed database. ``make eco-own-checks`` runs the project's own
checks on what the ECO writes, each into a folder of its own under
``build/eco/checks``, and counts passes and failures as ``make own-checks``
does for the release. The checks are those of the release, run with other
inputs:

=============  ============================  ==============================================
Folder         Check                         Input
=============  ============================  ==============================================
chains         floorplan, scan items         the ECO's routed DEF
floorplan      floorplan, floorplan items    the release's placed DEF, which the ECO leaves
                                             alone
pins           pins and edges                the ECO's routed DEF
layers         routing layers                the ECO's routed DEF
slvt           SLVT share                    the ECO's routed DEF
clock-tree     clock tree, routed            the ECO's routed DEF and SS SPEF, with the
                                             new sinks ``u_cfg.threshold*`` and
                                             ``u_cfg.alarm*`` (64 expected)
liberty        Liberty against the layout    the ECO's views
liberty-shift  Liberty against the layout,   the ECO's views, shift models and shift SDC
               scan shift                    (added after the run below, run record of
                                             the Liberty models of scan shift)
abutment       abutment timing               the ECO's SS and FF Liberty
views          view read-back                the ECO's views
scan           scan shift simulation         the ECO's routed netlist
reset          four-state reset, RTL         the patched sources in ``build/eco/src``
=============  ============================  ==============================================

The floorplan check judges two groups of items, which ``FLOORPLAN_ITEMS``
now selects (``floorplan`` or ``scan``; empty runs both, as before). The
floorplan items run on the placed layout because utilisation is sized on
placed cells: on a routed layout it fails (55.7% on the ECO's, against
52% within 2 points). The clock tree check reports, for every flip-flop that
``CLOCK_NEW_SINKS`` matches, its leaf buffer and arrival, and fails if one
sits behind a clock gate or if the count differs from
``CLOCK_NEW_SINK_COUNT``. The reset check runs the simulator in the folder
that ``RESET_SOURCES`` names, because the file lists name their files from
the sources' root.

Run
---

The ECO was built in this branch by ``make eco`` and ``make eco-views``
(4 threads) from the ECO scripts of commit 20f26c9, starting from the
release's routed database. Its routed DEF and netlist are byte for byte
those of the ECO branch's own build of that commit. The checks
of commit 7caf6ea ran on it by ``make eco-own-checks`` at commit 10b70c5 in
5 min 22 s, with 4 threads a session. An earlier run on the ECO of commit
b1a07d2 gave the same lines.

::

    make eco eco-views ECO_THREADS=4 NUM_CORES=4
    make eco-own-checks

The summary lines of each check:

::

    PASS floorplan: 4 items; chains 1080/1080/1080/1080/1080/1080/1080/1081
    PASS floorplan: 13 items; utilisation 53.3%
    PASS pins: 2 items; west and east edges abut cleanly
    PASS layers: 4 items; highest signal layer M6, 2304 of 2903 M7 tracks free over the full height
    PASS slvt_share: 2 items; SLVT 5.5%
      pass  new sinks found: 64 flip-flops match u_cfg.threshold* or u_cfg.alarm* (64 expected)
      pass  new sinks ungated: 64 of 64 on 33 ungated leaves
    PASS clock_tree: 6 items; SS, 6_final.def, extracted parasitics of osnr_monitor_SS.spef, insertion 225.2 to 242.9 ps, skew 17.7 ps
      FAIL  SS: 797 arcs compared, 2 differ by more than 5 ps; worst 13.07 ps at clk pulse width behind the driver, high
      FAIL  TT: 797 arcs compared, 2 differ by more than 5 ps; worst 5.51 ps at clk pulse width, high
    FAIL liberty_vs_layout: 2 of 3 corners differ by more than 5 ps
    PASS abutment: 3 items; SS view, setup 563.9 ps, hold 242.4 ps
    PASS abutment: 3 items; FF view, setup 747.4 ps, hold 96.7 ps
      FAIL  GDS SRAM cells: 2 SRAM masters, 2 without shapes, 0 placed a different number of times
    FAIL views: 1 of 56 items failed in 1 of 11 sessions (gds: GDS SRAM cells)
    PASS osnr_scan_tb: 0 of 8 chains broken, seed 1
    PASS osnr_reset_tb: 0 errors, seed 1, control outputs known from the reset on and 256 registers read after each of 2 resets
    eco-own-checks: 9 passed, 2 failed

Every new flip-flop hangs on one of 33 leaf buffers that the clock port
reaches through nine buffers, with arrivals from 228.4 to 239.5 ps. The
scan shift measured seven chains of 1,080 flip-flops and one of 1,081, as
the floorplan check counted them on the DEF. Both reset runs (from unknown
state and from a random two-state start) read THRESHOLD, ALARM0 and ALARM1
as zero after each reset.

The two failures are the release's listed misses, with the same figures:
the Liberty models' clock pulse width (13.07 ps at SS and 5.51 ps at TT,
as in the run record of the Liberty models after the third attempt) and the
SRAM cells that the GDS holds without shapes (run record of the view
read-back). Both stand in ``signoff/pending``. Every port arc agrees within
2.35 ps.

Release and ECO
---------------

The release figures are those of the README, and the clock tree figures
those of ``make check-clock-tree-routed`` on the release layout in this
branch.

============================================  ==========================  ==========================
Figure                                        Release                     ECO
============================================  ==========================  ==========================
scan chains                                   7 x 1,072, 1 x 1,073        7 x 1,080, 1 x 1,081
clock insertion, SS, extracted                224.8 to 241.2 ps           225.2 to 242.9 ps
clock skew, same                              16.5 ps                     17.7 ps
SLVT share                                    4.6%                        5.5%
worst port arc against the layout, SS         2.35 ps                     2.35 ps
abutment, SS setup / hold                     +561.1 / +243.4 ps          +563.9 / +242.4 ps
abutment, FF setup / hold                     +746.0 / +97.0 ps           +747.4 / +96.7 ps
utilisation, routed (not judged)              55.3%                       55.7%
============================================  ==========================  ==========================

Checks seen to fail
-------------------

Each new or changed item was run once on a bad input, on the ECO of commit
20f26c9:

=======================================  ===============================================  =====================================
Input                                    Command                                          Result
=======================================  ===============================================  =====================================
ECO DEF with ``u_cfg.alarm[0]`` moved    ``check-clock-tree-routed`` with the new sinks   ``FAIL  new sinks ungated``, behind
to a leaf behind the first clock gate                                                     ``g_lane[0].u_acc.g_chan[0].u_cg_high``
(``plant.py gate-new-sink``)
release routed DEF                       the same, 64 expected                            ``FAIL  new sinks found``, 0 match
ECO DEF, pattern ``u_cfg.alarm*``        the same, 64 expected                            ``FAIL  new sinks found``, 40 match
ECO DEF with one flip-flop moved from    ``check-floorplan FLOORPLAN_ITEMS=scan``         ``FAIL  chain balance``, lengths 1079
chain 0 to chain 1                                                                        and 1081
(``plant.py unbalance-chains``)
ECO routed DEF                           ``check-floorplan FLOORPLAN_ITEMS=floorplan``    ``FAIL  utilisation``, 55.7%
ECO DEF                                  ``check-floorplan FLOORPLAN_ITEMS=chains``       ``unknown item group chains``
patched sources with the ALARM bits      ``check-reset-rtl RESET_SOURCES=...``            ``register 0c reads xxxxxxxx after
holding through reset                                                                     reset``, both runs
(``eco_alarm_reset.patch``)
=======================================  ===============================================  =====================================

The gated-leaf DEF also fails the clock net parasitics item, because the
SPEF no longer matches the two nets. The three planted faults are
``[[fault]]`` entries of the ECO's sign-off configuration, each with its
``make eco-check-*`` target as the command. ``signoff run
signoff/osnr_monitor_alarm.toml --only faults -j 4`` judged all three
caught and passing on a clean copy (3 of 3 items, 94 s):

::

    eco_reset_missing_on_alarm: the command exited with 2 and printed 'register 0c reads xxxxxxxx after reset'
    eco_chains_two_apart: the command exited with 2 and printed 'FAIL  chain balance'
    eco_clock_new_sink_on_gated_leaf: the command exited with 2 and printed 'FAIL  new sinks ungated'

``make eco-own-checks`` exited 2 on the two failures above, so the count is
seen to fail as well.

With the new variables empty, ``make check-floorplan`` on the release's
placed DEF and ``make check-clock-tree-routed`` on the release's routed
layout printed the same lines as the checks of commit 78f6ce4, and wrote the
same chain report, and ``make check-reset-rtl`` passed on the repository's
RTL.

Not checked
-----------

The scan shift simulation measures each chain's length but does not judge
it. The lengths are judged by the chain balance item on the DEF, and in
this run the netlist's agree with them. The reset check on the
routed ECO netlist (``check-reset-netlist``) is not part of the list and
was not run. Sign-off's own checks of the ECO are not part of this run.
