Old values in the sign-off bench
================================

Sign-off runs the testbench in Verilator. On the release 1.2 sources the
model there marked the old value of every OSNR register unknown, so each
OSNR read that the interface lets return the old value went unchecked. The
four-state simulator checked the same reads. The counts come from the
``reads`` line that every run prints::

    conflicts  reads 683 exact, 16 either of two, 40 unchecked      (Verilator)
    conflicts  reads 684 exact, 55 either of two, 0 unchecked       (four-state)

Cause
-----

The model updated OSNR, the STATUS counts and the memory words through
functions with a ``ref`` argument. For an element of ``osnr[40]`` picked by
a variable index, Verilator 5.046 guards the write against an index out of
range by passing a temporary that it copies back afterwards, and it never
loads that temporary from the element. The generated code passes
``__Vlvbound_hee3a3a02__0`` to ``track_set`` and then assigns it to
``osnr[ch]``. The function read the previous channel's record, found its
window still open and kept no old value. The state and history arrays have
128 and 256 entries, so their index is masked and no temporary is made.
``tests/cases/ref_element.sv`` keeps the construct, and ``make ref-case``
prints::

    verilator  ref, 5 elements: old value 0, lost
    verilator  ref, 8 elements: old value 30, kept
    verilator  value, 5 elements: old value 30, kept
    4state  ref, 5 elements: old value 30, kept
    4state  ref, 8 elements: old value 30, kept
    4state  value, 5 elements: old value 30, kept

An ``inout`` argument loses the value in the same way. A copy of the case in
which the by-value line was put back to the ``ref`` form made the target
fail, as it should.

Fix
---

The tracked values now go into the functions and come back by value. With
that alone every run passed in both simulators, and the OSNR reads were
checked in Verilator. The reads at the edge of an OSNR write were still
open in both simulators, because the model takes either value inside a
pass, and a copy of the RTL whose OSNR read returns the new result at the
write edge passed all nine runs. ``conflicts`` now finds the edge of the
last result write from STATUS.busy and reads that channel's OSNR there.
That copy of the RTL became the sign-off fault
``osnr_new_value_at_write_edge``, and ``signoff run
signoff/osnr_monitor.toml --only faults`` reported::

    PASS  faults       13 of 13 items passed, 331 s
    osnr_new_value_at_write_edge: caught by bench:run/test=conflicts: BENCH FAIL 1 model mismatches,
      0 check failures, after: MISMATCH dut edge 47709: data of word from edge 47707 (register a7):
      000b99e1, expected 000b8707 (or 000b8707) care 00ffffff

With the earlier model and the new read the fault still passed in
Verilator, because that read was skipped (41 unchecked reads).

The function checks passed on the new bench (``signoff run
signoff/osnr_monitor.toml --only design,bench,coverage,mutants``)::

    PASS  bench        12 of 12 items passed, 126 s
    PASS  coverage     3 of 3 items passed, 130 s
    PASS  mutants      2 of 2 items passed, 171 s

Lines were covered to 100% and branches to 99.5%, and the mutants were
caught 30 of 30 and 20 of 20 in control logic.
On the ECO's configuration (``signoff run signoff/osnr_monitor_alarm.toml
--only design,bench,mutants``) bench passed 15 of 15 items and mutants 2 of
2. The same fault planted in the ECO's patched copy fails ``conflicts`` in
Verilator and passes the three alarm runs, whose OSNR reads lie two edges
from the result write.

Results
-------

Unchecked reads per run, each simulator on its own random stream:

=====================  ====================  =================  ==============
Run                    Verilator, before     Verilator, after   Four-state,
                                                                after
=====================  ====================  =================  ==============
``conflicts``          40                    0                  0
``extremes``           40                    0                  0
``random +seed=1``     12                    0                  0
``random +seed=2``     5                     0                  0
``packets``            8                     8                  15
others                 0                     0                  0
``alarm_meet`` (ECO)   2,254                 2,239              2,239
=====================  ====================  =================  ==============

The reads left in ``packets`` are MEM_DATA0 and MEM_DATA1 within 20 cycles
of a MEM_ADDR write, and those of ``alarm_meet`` are ALARM bits inside their
write windows, both open by design. Every run passed in both simulators,
nine for the release and twelve for the ECO, before and after.

Times of all runs, from ``make bench``, ``make eco-bench`` and the four-state
targets, with the release 1.2 sources and the new ones built side by side on
one machine that other jobs shared:

=================================  ============  ============
Target                             Before (s)    After (s)
=================================  ============  ============
``make bench``, three repeats      8.5 to 9.5    8.5 to 9.2
``make eco-bench``, three repeats  9.2 to 10.3   9.1 to 10.9
``make bench-4state``              15.8          14.8
``make eco-bench-4state``          15.5          17.6
=================================  ============  ============

Open
----

- The write-edge read rests on the pass timing repeating with the same
  pilot timing, which the interface does not promise, and it covers the
  last channel of one pass.
- The fault was listed in the release's sign-off configuration only, not in
  the ECO's. Commit d931374 added it to the ECO's as
  ``eco_osnr_new_value_at_write_edge``, and the release 1.3 run caught it
  (run record of release 1.3).
- Gate-level runs of the new bench and a whole sign-off were not run here;
  the release 1.3 run made both, and passed (run record of release 1.3).
