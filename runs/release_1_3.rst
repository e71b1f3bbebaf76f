Release 1.3
===========

Release 1.3 changes neither the frozen RTL nor a layout. It settles what
the bench checks (old values in sign-off's simulator, the read at the edge
of a result write, the alarm faults), adds scan shift models to the ECO's
views, moves the router's own command into the tool setup, and traces the
size-barred cells in the layouts. It was built by ``make signoff`` on a
clean checkout of commit d931374 with an empty build folder, an empty
HOME and the locked files beside it. ``make`` built the released layout and
its views, then the ECO's layout and views from the released routed
database. ``make signoff`` then ran the released configuration's sign-off
under the release bars and its own checks, and the ECO configuration's
sign-off under the release bars and its own checks. The flow ran on 8
threads, sign-off on 8 (``-j 8``), the ECO stage on 4 and the own checks'
simulations on 4. The whole target took 3,252 s (54 min 12 s) of wall time,
with the CI run below beside it for its first six minutes.

Both layouts are rebuilt byte for byte. The routed DEFs of this run have
the MD5 sums of release 1.2:

=====================  ==================================  ==================================
Routed DEF             This run                            Release 1.2
=====================  ==================================  ==================================
released layout        428f320df224c6bab4252f164994b80a    428f320df224c6bab4252f164994b80a
alarm ECO              b80f8a7b2e76bfe71479544e17dddb35    b80f8a7b2e76bfe71479544e17dddb35
=====================  ==================================  ==================================

Sign-off
--------

Both configurations passed every check:

::

    SIGNOFF PASS osnr_monitor: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS osnr_monitor_alarm: 31 passed; not applicable: antenna, rebuilt, levels

The checks that changed against release 1.2 are the faults: 13 on the
released configuration (12 before, with ``osnr_new_value_at_write_edge``
added) and 19 on the ECO's (3 before, with the fourteen alarm faults, the
same write-edge fault on the patched copy and a shift model fault added):

::

    PASS  bench        12 of 12 items passed, 475 s      (released)
    PASS  faults       13 of 13 items passed, 331 s      (released)
    PASS  bench        15 of 15 items passed, 723 s      (ECO)
    PASS  faults       19 of 19 items passed, 408 s      (ECO)
    eco_osnr_new_value_at_write_edge: caught by bench:run/test=conflicts: BENCH FAIL 1 model
      mismatches, 0 check failures, after: MISMATCH dut edge 47709: data of word from edge 47707
      (register a7): 000b99e1, expected 000b8707 (or 000b8707) care 00ffffff

Sign-off's gate-level check ran the new bench's runs on the synthesized and
routed netlists from four register fills each (``gatesim``, 18 of 18 items
on the released configuration and 24 of 24 on the ECO's, the three alarm
runs included), and all passed. Every other check gave the counts of
release 1.2, and the figures lines
are those of release 1.2:

::

    released: synth_cells=27360 cell_area_um2=5659.2 wire_length_um=1.869e+05 power_mw=45.977
      setup_slack_ns=0.028192 hold_slack_ns=0.009693 timed_endpoints=35394 exceptions=2
    ECO: synth_cells=27709 cell_area_um2=5724.3 wire_length_um=2.0294e+05 power_mw=46.108
      setup_slack_ns=0.027941 hold_slack_ns=0.008651 timed_endpoints=35810 exceptions=3
      repair_buffers=157

Own checks
----------

The released layout's own checks are now 12, ``tools-confined`` first:

::

    tools: none of tools/own_names.txt outside tools/
    PASS floorplan: 17 items; utilisation 53.3%, chains 1072/1072/1072/1072/1072/1072/1072/1073
    PASS pins: 2 items; west and east edges abut cleanly
    PASS slvt_share: 2 items; SLVT 4.6%
    PASS layers: 4 items; highest signal layer M6, 2304 of 2903 M7 tracks free over the full height
    PASS clock_tree: 4 items; SS, 6_final.def, extracted parasitics of osnr_monitor_SS.spef,
      insertion 224.8 to 241.2 ps, skew 16.5 ps
      FAIL  SS: 797 arcs compared, 2 differ by more than 5 ps; worst 13.07 ps at clk pulse width behind the driver, high
      FAIL  TT: 797 arcs compared, 2 differ by more than 5 ps; worst 5.51 ps at clk pulse width, high
    FAIL liberty_vs_layout: 2 of 3 corners differ by more than 5 ps
    PASS abutment: 3 items; SS view, setup 561.1 ps, hold 243.4 ps
    PASS abutment: 3 items; FF view, setup 746.0 ps, hold 97.0 ps
    FAIL views: 2 of 56 items failed in 2 of 11 sessions (gds: GDS SRAM cells; sdc-shift: shift check_setup)
    PASS osnr_reset_tb: 0 errors, seed 1, control outputs known from the reset on and 256 registers
      read after each of 2 resets
    PASS osnr_scan_tb: 0 of 8 chains broken, seed 1

Ten passed and two failed. The ECO's own checks are now 12, with the
shift models' comparison:

::

    PASS floorplan: 4 items; chains 1080/1080/1080/1080/1080/1080/1080/1081
    PASS floorplan: 13 items; utilisation 53.3%
    PASS pins: 2 items; west and east edges abut cleanly
    PASS layers: 4 items; highest signal layer M6, 2304 of 2903 M7 tracks free over the full height
    PASS slvt_share: 2 items; SLVT 5.5%
    PASS clock_tree: 6 items; SS, 6_final.def, extracted parasitics of osnr_monitor_SS.spef,
      insertion 225.1 to 242.8 ps, skew 17.6 ps
    eco-own-checks: liberty FAILED
      FAIL  SS: 797 arcs compared, 2 differ by more than 5 ps; worst 13.06 ps at clk pulse width behind the driver, high
      FAIL  TT: 797 arcs compared, 2 differ by more than 5 ps; worst 5.50 ps at clk pulse width, high
    eco-own-checks: liberty-shift FAILED
      FAIL  SS: 833 arcs compared, 2 differ by more than 5 ps; worst 13.06 ps at clk pulse width behind the driver, high
      FAIL  TT: 833 arcs compared, 2 differ by more than 5 ps; worst 5.51 ps at clk pulse width, high
    PASS abutment: 3 items; SS view, setup 563.9 ps, hold 242.4 ps
    PASS abutment: 3 items; FF view, setup 747.4 ps, hold 96.7 ps
    FAIL views: 1 of 68 items failed in 1 of 14 sessions (gds: GDS SRAM cells)
    PASS osnr_scan_tb: 0 of 8 chains broken, seed 1
    PASS osnr_reset_tb: 0 errors, seed 1, control outputs known from the reset on and 256 registers
      read after each of 2 resets
    eco-own-checks: 9 passed, 3 failed
    signoff: 12 passed, 3 failed

The shift models' FF corner passed (833 figures, worst 2.65 ps), and their
port arcs were within 2.36 ps (SS), 2.29 ps (TT) and 2.20 ps (FF). The
views check of the ECO now reads 14 sessions, three of them the shift
models. The summary line counts the two sign-off runs as steps beside the
12 and 12 own checks; ``tools-confined`` counts once. The three failures are
the misses listed in ``signoff/pending``: the Liberty pulse width of both
layouts and of the shift models, and the views of the released layout
(empty SRAM cells, shift SDC in OpenSTA) and of the ECO (empty SRAM cells
only).

``make tools-confined`` runs ``git grep`` with the 57 patterns of
``tools/own_names.txt`` (the design tools' names, their own commands,
options and message prefixes) over every committed file outside
``tools/``: the flow, constraint, check, test and ECO scripts, the
documents and the run records. It found none, as quoted above. It was seen
to fail on commit 56b6afe, whose clock trunk script still held the router's
own layer command.

What the bench checks now
-------------------------

Sign-off's bench runs in Verilator. Its runs print how many reads they
checked exactly, how many they let return either of two values, and how
many they left unchecked. In this run:

=====================  ==========  ============  ===========  ==================
Run                    Exact       Either of     Unchecked    Unchecked,
                                   two                        release 1.2
=====================  ==========  ============  ===========  ==================
``conflicts``          3,026       56            0            40
``extremes``           523         50            0            40
``framing``            3,423       16            0            0
``packets``            1,678       0             8            8
``random +seed=1``     8,494       13            0            12
``random +seed=2``     7,775       6             0            5
``reset``              1,661       0             0            0
``review``             1,867       80            0            0
``workload``           8,715       0             0            0
``alarms`` (ECO)       454         0             0            0
``alarm_reset`` (ECO)  283         2             0            0
``alarm_meet`` (ECO)   394         2,240         2,239        2,254
=====================  ==========  ============  ===========  ==================

The release 1.2 column is the Verilator column before the change in the
run record of the old values in the sign-off bench. The 97 OSNR reads of the nine released runs that
the model left unchecked in Verilator are checked. ``conflicts`` also reads
the last result of a pass at the edge of its write, where only the old
value may be returned, and two cycles later, where only the new one may.
The reads still unchecked are the MEM_DATA0 and MEM_DATA1 reads within 20
cycles of a MEM_ADDR write in ``packets`` and the ALARM bits inside their
write windows in ``alarm_meet``, both open by the interface. A copy of the
RTL that returns the new OSNR value at the write edge fails ``conflicts``
in both configurations (faults ``osnr_new_value_at_write_edge`` and
``eco_osnr_new_value_at_write_edge``), and the fourteen alarm faults fail
the ECO's bench.

Before and after
----------------

================================  ==========================  ==========================
Figure                            Release 1.2                 Release 1.3
================================  ==========================  ==========================
routed DEF, released layout       428f320d...                 428f320d... (equal)
routed DEF, alarm ECO             b80f8a7b...                 b80f8a7b... (equal)
setup slack, SS, func             +28.2 / +27.9 ps            +28.2 / +27.9 ps
hold slack, FF                    +9.7 / +8.7 ps              +9.7 / +8.7 ps
sign-off checks passed            30 / 31                     30 / 31
sign-off faults                   12 / 3                      13 / 19
bench reads unchecked, nine       97                          0
OSNR reads in Verilator
own checks                        11 / 11                     12 / 12
own checks passed                 9 / 9                       10 / 9
ECO views' Liberty models         functional only             functional and shift
size-barred cells, routed         3,450 / 3,450 (not          3,450 / 3,450 (counted,
                                  counted)                    traced, listed)
================================  ==========================  ==========================

Pairs give the released layout first and the ECO second.

The CI target
-------------

``.ci/run`` on a separate clean clone of commit d931374 with an empty HOME,
running beside this release run, gave ``ci: 6 passed, 0 failed`` in 348 s.

Not run here
------------

The project's equivalence runs (``make equiv-eco-final`` proved the ECO's
routed netlist equal to the patched RTL in the run record of the alarm ECO,
and sign-off's own ``equiv`` check passed in both runs), the IR drop search
over bump alignments, since both configurations feed the worst alignment
found for the released layout, the four-state bench targets (run in the
record of the old values), and a layout built with ``FLOORPLAN_DONT_USE``
= 1 beyond its trial in the record of the size-barred cells.
