Release 2.2
===========

Release 2.2 adds broadcast writes to the 150 GBd grade as a change in metal
alone on its routed layout of release 2.1 (run record of the broadcast
change). It was built from clean checkouts with an empty build folder, an
empty HOME and the locked files beside each, with the flow on 8 threads,
sign-off on 8 (``-j 8``), the change's stages on 4 and the own checks'
simulations on 4, in two parts that ran partly side by side:

- ``make signoff`` on a clean checkout of commit a6e0cb1 built every layout
  (``make``) and ran the sign-off under the release bars and the own checks
  of the released layout, the alarm ECO and the grade. Its broadcast steps
  were stopped when it reached them, because they had failed beside it on
  that commit: sign-off's ``size``, ``equiv`` and ``gatesim`` checks of the
  change found no ``build/broadcast/synth/osnr_monitor.v``, the synthesis
  of the patched copy that they read, since ``make`` built no step that
  needed it. Commit f264a23 adds that synthesis to ``make broadcast`` and
  changes nothing else that a build reads.
- On a clean checkout of commit f264a23, ``make``'s first step of ``make
  signoff`` (``all`` and the patched copies) and then its broadcast steps,
  counted as ``make signoff`` counts them: the change's sign-off under the
  release bars, the proof of its routed netlist, its own checks and its
  slack table.

The first part ran from 23:50 to 01:18, when it reached them (87 min 7 s), the second from 00:42
to 01:21 (38 min 41 s), beside the first from its ECO sign-off on.

Every layout rebuilt byte for byte, in both checkouts:

=====================  ==================================  ==================================
Routed DEF             This run (both checkouts)           Reference
=====================  ==================================  ==================================
released layout        428f320df224c6bab4252f164994b80a    428f320df224c6bab4252f164994b80a (2.1)
alarm ECO              b80f8a7b2e76bfe71479544e17dddb35    b80f8a7b2e76bfe71479544e17dddb35 (2.1)
150 GBd grade          ad88e5fb62bc7f98844f04a89674c518    ad88e5fb62bc7f98844f04a89674c518 (2.1)
broadcast change       207ddeae84eee11b97680605a29144ba    207ddeae84eee11b97680605a29144ba (working build)
=====================  ==================================  ==================================

The change's routed DEF of its routing stage (``build/broadcast/db/2_route.def``)
is e93c5a58dfd502def75b83bcae54c9cf in both; the flow's final report
writes the same layout in its own form as the DEF above.

Sign-off
--------

::

    SIGNOFF PASS osnr_monitor: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS osnr_monitor_alarm: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS osnr_monitor_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS osnr_monitor_fast_broadcast: 31 passed; not applicable: antenna, rebuilt, levels

    PASS  frozen       13 of 13 items passed, 133 s      (broadcast)
    PASS  goals        8 of 8 items passed, 0 s          (broadcast)
    PASS  faults       12 of 12 items passed, 328 s      (broadcast)
    PASS  record       16 of 16 items passed, 0 s        (broadcast)

    broadcast: synth_cells=28076 cell_area_um2=5797.5 wire_length_um=2.0437e+05 power_mw=53.531
      period_ns=0.85333 setup_slack_ns=0.023897 hold_slack_ns=0.012231 timed_endpoints=36048

The three earlier configurations passed as in release 2.1, with faults 14
of 14, 19 of 19 and 14 of 14 and records 16 of 16, 17 of 17 and 16 of 16,
and the same figures.

The change's slack items in operation: setup +23.9 ps at SS, +128.9 ps at
TT and +184.5 ps at FF, hold +30.9, +18.4 and +12.2 ps; in shift, setup
+2.55 ns at SS. Its worst setup path at SS runs from the side-bus input
``nef_channel[5]`` to ``u_chan.side_select[27]``; the grade's is the lanes'
product at +25.3 ps, and the grade's side-bus paths are its worst at TT and
FF (+128.5 and +184.2 ps). The change touches none of that path's cells or
nets. Power at TT is 53.53 mW and IR drop 1.62% (VDD) and 1.55% (VSS) at
the grade's worst bump alignments, as for the grade. Its proof:

::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace ...
    equiv-final: exit 0 after 8 s

Own checks
----------

The steps of ``make signoff`` before its broadcast steps counted 13 passed
and 4 failed, as in release 2.1, and its broadcast steps 3 passed and 1
failed, the failures being the listed misses:

=================  ====================================  =========================================
Configuration      Own checks                            Failed, each listed in ``signoff/pending``
=================  ====================================  =========================================
released layout    10 of 12                              Liberty pulse width, views (GDS SRAMs and
                                                         the shift SDC in OpenSTA)
alarm ECO          9 of 12                               Liberty pulse width, func and shift, views
150 GBd grade      9 of 13                               starting utilization 52.68%, Liberty pulse
                                                         width, func and shift, views
broadcast change   12 of 15                              Liberty pulse width, func and shift, views
=================  ====================================  =========================================

The change's own checks that passed: tools confined, the floorplan and scan
items, all 208 pins against release 1.2's and release 2.1's, the abstract
and pin table against release 2.1's, layers, SLVT share, clock tree,
abutment at 853.3 ps, the four-state reset check on the patched RTL, the
scan shift through every chain and the spares held to the edit's
assignment.

Slack at the changed endpoints
------------------------------

``make broadcast-slack`` in the second checkout read the same table as the
working build (run record of the broadcast change): the four changed
endpoints from +181.6 / +230.8 / +210.4 / +256.3 ps to +124.4 / +153.6 /
+110.2 / +187.5 ps of setup at SS (stage 2 bits 27, 28 and 31, the write
state), and at worst +75.7 ps of setup at SS and +33.7 ps of hold at FF
through the nets that gained a load.

CI
--

``make ci`` through ``.ci/run`` on a clean clone of commit ce7a9d3 (the
same CI steps and sources as the release commits) with an empty HOME: 12
passed, 0 failed, in 12 min 48 s, beside a whole sign-off run.

Single-checkout repeat
----------------------

The release was later repeated by one ``make signoff`` on a clean checkout
of commit d92cf88, the record commit, with an empty build folder, an empty
HOME, the locked files beside it and 8 threads, which took 98 min 6 s. It
gave SIGNOFF PASS for all four configurations (30, 31, 30 and 31 passed),
16 steps passed and 5 failed, the failures being the listed own-check
misses above, figures equal to the README's, and the four routed DEFs with
the MD5 sums of the table above. That run's figures are taken from its
summary; its logs are not part of this record.

Not run
-------

The IR sweep over the twelve bump alignments was not run on the change,
whose sign-off feeds the grade's worst alignments. No flat timing of a chip
top was run. The own checks' misses stay as listed.
