Alarm ECO
=========

The alarm ECO gives every channel an OSNR alarm bit, so that firmware can
find a degraded channel without reading every OSNR register. The released
RTL, tests and models stay as they are. ``make eco-sources`` copies
``rtl/``, ``tests/`` and ``models/`` to ``build/eco/src`` and applies the
patches of this folder in name order, and every check of the ECO runs on
that copy.

=========================  ==================================================================
Patch                      Contents
=========================  ==================================================================
``01-rtl-alarm.patch``     THRESHOLD, ALARM0 and ALARM1 in the register file, set by the
                           estimator's result writes, with an assertion on the set and clear
                           at one edge
``02-tests-alarm.patch``   the reference model's THRESHOLD and alarms, and three testbench
                           runs
=========================  ==================================================================

Reference model
---------------

The interface leaves the edge of each result write free within the pass, so
the model keeps, for each channel, the window of edges in which its write can
land and whether the write sets the bit for every edge of that window or for
some. A threshold write inside the window, or a clear after its first edge,
can leave the outcome open, and a read of such a bit is not checked. Outside
these windows every alarm read is exact. The testbench can give the model the
measured edge of a write, which closes the window to that edge.

Testbench runs
--------------

The three runs come after the nine released ones, which are unchanged and
print what they printed before. The times are from ``make eco-bench`` and
``make eco-bench-4state`` on commit 2c788c2, at C = 40, where all twelve runs
took 11.1 s in Verilator and 28.6 s in the four-state simulator.

=========================  ========  ==========  ==============================================================
Run                        Time (s)  Four-state  What it checks
                                     time (s)
=========================  ========  ==========  ==============================================================
``+test=alarms``           0.43      1.4         THRESHOLD bits read back, threshold 0 with a dark channel, a
                                                 threshold at the median result (the result equal to it sets
                                                 nothing), bits held when the threshold is lowered, writes of 0
                                                 and of 1, bits set again by a low result, a result at full
                                                 scale, a change of factors that moves one result below the
                                                 threshold and one above it, every bit set at C = 40 and each
                                                 cleared alone, a masked channel, CTRL.enable and MASK writes
``+test=alarm_reset``      0.52      1.7         resets of 1, 3, 10 and 40 cycles between passes, mid-pass and
                                                 with history writes pending, with threshold writes, clears and
                                                 reads in flight, then THRESHOLD, ALARM0 and ALARM1 each read
                                                 first by a packet whose header is the first accepted word, a
                                                 threshold write there, and alarms set again after each reset
``+test=alarm_meet``       0.37      1.4         the result edge of every channel measured from the ports, then
                                                 clears of five channels aimed at their result edges and one
                                                 edge later, and threshold writes at a result edge and one edge
                                                 before it
=========================  ========  ==========  ==============================================================

Set and clear at one edge
-------------------------

The ports cover the meeting. ``alarm_meet`` runs three calibration passes in
which ALARM0 and ALARM1 are read at every third edge, one phase a pass, and
takes each channel's result edge as an offset from the pass start (61 to
1,582 cycles at C = 40). A channel whose edge is not pinned to one edge, or
moves between passes, fails the run. The aimed passes then clear channels
0, 13, 31, 32 and 39 at their result edges. A meeting is counted when the
OSNR read two edges before the clear returns the old result, the read two
edges after it returns the new one, and the bit ends set. These reads only
bound the write to the clear's edge or the next one, so a pass with the clear
one edge later, which must leave the bit clear, pins it to the clear's edge.
The run fails when no meeting is counted. It counted 10 of 10 on commit
2c788c2. A wrapper around the testbench, run once and not committed, watched
the RTL's set-and-clear signal in the four-state simulator and saw exactly
those 10 edges.

The aim rests on the estimator's timing being the same in every pass with the
same pilot timing, which the interface does not promise. The RTL's assertion
``alarm_set_wins`` checks the outcome at any meeting in every run, and it
fired in the four-state simulator when the set was made to lose. Sign-off's
testbench may not read inside the design, so the runs do not read the RTL's
cover.

Sign-off's function checks
--------------------------

``make ci-function-alarm`` passed lock (not applicable outside the lock),
design, bench (15 of 15 items) and mutants on commit 2c788c2, in the CI run
of that commit. The draw caught 30 of 30 mutants and 20 of 20 in control
logic, but only one of them (an alarm set stuck at 1) lies in the alarm
logic. Nine faults put
into the alarm logic by hand (a set that loses to a clear, a compare with
less or equal, a compare with a threshold written at the same edge, a lost
ALARM1 clear, a threshold bit stuck at 0, a set without a result write, a
clear on a written 0, a lost threshold reset and a set of the wrong channel)
each failed at least one of the three runs in the four-state simulator. They
are not committed.

Running
-------

==============================  =================================================================
Target                          What it does
==============================  =================================================================
``make eco-sources``            the patched copy in ``build/eco/src``
``make eco-bench``              the twelve runs in Verilator, logs in ``build/eco/sim``
``make eco-bench-4state``       the same in the four-state simulator
``make eco-check-reset-rtl``    the four-state reset check on the patched RTL
``make ci-function-alarm``      sign-off's lock, design, bench and mutants on the patched copy
==============================  =================================================================

The sign-off configuration is ``signoff/osnr_monitor_alarm.toml``, with the
locked limits, and its design description is ``eco/design.json``, which
names the patched copy. The base ``design.json`` stays with the frozen
design. The layout's files, the frozen table and the ECO's goals come with
its layout.

Not covered
-----------

- A threshold write during a pass is only checked at a measured result edge.
  Elsewhere in the pass its outcome is open in the model.
- The aimed passes use one pilot timing and one channel mask.
- Only the channel count that is built is run.
- In Verilator the released model does not keep the old value of its tracked
  registers (OSNR, the state and history words), so a read that the
  interface allows to return the old value is not checked there. The
  four-state simulator keeps it. The patch leaves that code as released, so
  that the released runs check what they checked before, and the alarm
  runs compare the old OSNR results with values that the testbench records
  itself.
