Release 3.0
===========

Release 3.0 adds the 150 GBd grade's second spin, a new layout from
synthesis with release 2.2's function and its clocks gated where they do no
work (run record of the power recovery). It was built by one ``make
signoff`` on a clean checkout of commit 96a9b47, with an empty build
folder, an empty HOME and the locked files beside it, the flow on 8
threads, sign-off on 8 (``-j 8``) and the own checks' simulations on 4. It
ran from 06:01 to 09:00 (178 min 40 s), with CI beside it for its first
19 minutes.

Every layout rebuilt, the four earlier ones byte for byte:

=====================  ==================================  ==================================
Routed DEF             This run                            Reference
=====================  ==================================  ==================================
released layout        428f320df224c6bab4252f164994b80a    428f320df224c6bab4252f164994b80a (2.2)
alarm ECO              b80f8a7b2e76bfe71479544e17dddb35    b80f8a7b2e76bfe71479544e17dddb35 (2.2)
150 GBd grade          ad88e5fb62bc7f98844f04a89674c518    ad88e5fb62bc7f98844f04a89674c518 (2.2)
broadcast change       207ddeae84eee11b97680605a29144ba    207ddeae84eee11b97680605a29144ba (2.2)
second spin            fab1a8b42b39ba4640ec50067dd9dd08    fab1a8b42b39ba4640ec50067dd9dd08 (working build)
=====================  ==================================  ==================================

Sign-off
--------

::

    SIGNOFF PASS osnr_monitor: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS osnr_monitor_alarm: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS osnr_monitor_fast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS osnr_monitor_fast_broadcast: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS osnr_monitor_fast_low_power: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  goals        4 of 4 items passed, 0 s          (spin)
    PASS  faults       17 of 17 items passed, 331 s      (spin)
    PASS  record       16 of 16 items passed, 0 s        (spin)

    spin: synth_cells=26652 cell_area_um2=5745.4 wire_length_um=2.1117e+05 power_mw=34.987
      period_ns=0.85333 setup_slack_ns=0.028566 hold_slack_ns=0.012475 timed_endpoints=36374

The four earlier configurations passed with faults 14 of 14, 19 of 19, 14
of 14 and 12 of 12, and the figures of their release runs. The spin's
mutant check killed 28 of 30 and 20 of 20; its survivors 10 and 25 are the
two mask changes that the spin's mask bench catches (``low-power-survivors:
0 survived``).

Own checks and other steps
--------------------------

``make signoff`` counted 24 steps passed and 6 failed:

=================  ====================================  =========================================
Configuration      Own checks                            Failed, each listed in ``signoff/pending``
=================  ====================================  =========================================
released layout    10 of 12                              Liberty pulse width, views
alarm ECO          9 of 12                               Liberty pulse width, func and shift, views
150 GBd grade      9 of 13                               starting utilization 52.68%, Liberty pulse
                                                         width, func and shift, views
broadcast change   12 of 15                              Liberty pulse width, func and shift, views
second spin        11 of 14                              Liberty pulse width, func and shift, views
=================  ====================================  =========================================

The other steps passed: the broadcast change's proof, slack table and power
table, and for the spin the proofs of its placed and routed netlists, its
IR drop at the twelve bump alignments (worst VDD 1.03% at alignment b and
VSS 0.99% at alignment d), the power tables of release 2.2's and the spin's
sign-off runs (the figures of the run record), its mask bench and the two
mutants that it must catch.

Not run
-------

No flat timing of a chip top was run. The own checks' misses stay as
listed. The proof attempt of the spin's third mutant (``make
low-power-lane-proof``) is not in ``make signoff``, since it ends
undecided.
