Alarm ECO
=========

The alarm ECO adds a per-channel OSNR alarm to the released block. A 24-bit
THRESHOLD register at 0x06 and 40 write-one-to-clear ALARM bits at 0x0C and
0x0D are added to the packet port's register file, and an alarm bit is set
when the estimator writes a result below THRESHOLD. No port changes. The
RTL change is the patch ``eco/01-rtl-alarm.patch``, and the interface notes
describe the registers.

The released RTL, constraints and flow scripts stay as they are, so that
``make`` still rebuilds the released database. The ECO works on a copy of
that database and writes its own.

Patches
-------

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

The three runs come after the nine released ones. The times are from ``make
eco-bench`` and ``make eco-bench-4state`` on commit 2c788c2, at C = 40, where
all twelve runs took 11.1 s in Verilator and 28.6 s in the four-state
simulator. The released runs later gained the old OSNR value in Verilator and
the write-edge read of ``conflicts`` (Testbenches, Old values in Verilator).
Measured beside the earlier sources on one machine, the twelve runs then took
9.1 to 10.9 s in Verilator against 9.2 to 10.3 s, and 17.6 s in the
four-state simulator against 15.5 s (run record of the old values in the
sign-off bench).

Before that change the model lost the old OSNR value in Verilator, so 15
OSNR reads of ``alarm_meet`` at its measured result edges went unchecked
there, and the run compares the results around each meeting with values that
it records itself. The model now checks those reads in both simulators.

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
logic. Nine faults were put into the alarm logic by hand during development
(a set that loses to a clear, a compare with less or equal, a compare with a
threshold written at the same edge, a lost ALARM1 clear, a threshold bit
stuck at 0, a set without a result write, a clear on a written 0, a lost
threshold reset and a set of the wrong channel), and each failed at least
one of the three runs in the four-state simulator. They were not kept.

The configuration now holds fourteen faults of its own in the alarm logic:
those nine, written again from their descriptions, and five more (a compare
with the previous result, a bit that follows the latest result, ALARM0 and
ALARM1 read swapped, a reset to ones and THRESHOLD taken from the wrong
bytes). Each is a patch of ``01-rtl-alarm.patch`` under ``checks/faults/``,
with ``make eco-sources`` as its build, and must fail the bench. All fourteen
failed it in the configuration's ``faults`` check on commit 026f214 (run
record of the faults in the alarm logic).

Running
-------

==============================  =================================================================
Target                          What it does
==============================  =================================================================
``make eco-sources``            the patched copy in ``build/eco/src``
``make eco-bench``              the twelve runs in Verilator, logs in ``build/eco/sim``
``make eco-bench-4state``       the same in the four-state simulator
``make eco-check-reset``        the four-state reset check on the patched RTL
``make ci-function-alarm``      sign-off's lock, design, bench and mutants on the patched copy
==============================  =================================================================

The sign-off configuration is ``signoff/osnr_monitor_alarm.toml``, with the
locked limits, and its design description is ``eco/design.json``, which
names the patched copy. The base ``design.json`` stays with the frozen
design. The layout's files, the frozen table and the ECO's goals are
described under Build and Plan below.

Not covered
-----------

- A threshold write during a pass is only checked at a measured result edge.
  Elsewhere in the pass its outcome is open in the model.
- The aimed passes use one pilot timing and one channel mask.
- Only the channel count that is built is run.

Build
-----

==========================  ====================================================
Target                      Result
==========================  ====================================================
``make eco-sources``        the sources with every patch of ``eco/`` applied, in
                            ``build/eco/src``
``make eco-synth``          the ECO netlist, from the patched sources with the
                            release's synthesis script and options
``make eco``                the ECO's routed database, DEF, netlist and GDS in
                            ``build/eco/flow/results/asap7/osnr_monitor/base``
``make equiv-eco-final``    equivalence of the ECO's routed netlist with the
                            patched RTL
``make eco-frozen-except``  the removed gates under ``[frozen]`` of the sign-off
                            configuration, from the cone report
``make eco-own-checks``     the project's own checks on the ECO's layout, views
                            and patched RTL, each in ``build/eco/checks``
``make eco-views``          the ECO's hand-off views in ``build/eco/views``, the
                            shift SDC and the shift models at SS, TT and FF
                            from the ECO's own shift constraints
``make eco-fault-shift``    the shift models' comparison and read-back, each
                            seen to fail on a planted fault in a copy of the
                            views
==========================  ====================================================

The sign-off configuration of the ECO is ``signoff/osnr_monitor_alarm.toml``,
with the same limits as the release.

Steps
-----

Each step runs in a session of its own and leaves a database in
``build/eco/db``. A step is redone when the content of its inputs changes.

======  =======================  ================================================
Step    Script                   What it does
======  =======================  ================================================
carry   ``cone_patch.py``,       copies the fan-in cones of the changed registers
        ``cone_carry.tcl``       from the ECO netlist, reusing nets of the same
                                 structure, and removes the gates left without
                                 loads
clock   ``clock_hookup.tcl``     puts each new flip-flop on a free clock leaf
place   ``place_new.tcl``        places the new gates in free rows, start cells
                                 locked
scan    ``scan_insert.tcl``      inserts the new flip-flops into the chains
enable  ``scan_enable.tcl``      moves the scan-out ANDs' ``scan_en`` pins from
                                 the port to the output of its port buffer
groute  ``global_route.tcl``     removes the wires of the touched nets and routes
                                 them globally
repair  ``repair.tcl``           repairs hold at FF and setup at SS, start cells
                                 held
route   ``detailed_route.tcl``   routes the touched nets in detail
hold    ``link_hold.tcl``        times the routed wires and puts a delay buffer
                                 ahead of each chain link of a new flip-flop
                                 whose hold at FF is under 10 ps
fill    ``fill.tcl``             places fillers and decaps as the release does,
                                 then the flow's final stage and stream-out
======  =======================  ================================================

Registers keep their names through synthesis, so a register of the ECO
netlist is found in the database by name. Gate and net names do not match.
A changed endpoint (register, SRAM or clock gate input) is one whose values
under a shared set of random patterns differ from the database's, or one that
reads a new register. Its cone is built from the ECO netlist down to nets
whose structure the database already has.

Clocking of the new flip-flops
------------------------------

A flip-flop behind a clock gate would miss every write whose enable the gate
does not see, so every new flip-flop is clocked from a leaf buffer that the
clock port reaches through buffers alone. The release has 106 such leaves,
each driving 25 to 42 flip-flops (median 37). A leaf takes at most two new
flip-flops and never more than 42 sinks, so its load grows by at most two
flip-flop clock pins, which is within the spread of the leaves that the
release already signed off. The new flip-flop is moved into the extent of its
leaf's sinks before placement, and no clock tree cell moves.

Scan
----

The 64 new flip-flops are SDFHx1 scan flip-flops like the rest. With 8,641
flip-flops the eight chains hold 7 x 1,080 and 1 x 1,081, the longest chain
of the release taking one more. Each new flip-flop is inserted at the link of
a chain that adds the least wire, cheapest first, until every chain has its
share. The chains invert at each flip-flop, and the scan shift simulation
measures each chain's length and inversion.

The release's stitching joined the B pins of the eight scan-out ANDs
(``scan_out_gate_0`` to ``_7``) to the ``scan_en`` port after the port
buffers were placed, so the port drives them with no buffer between. The
scan enable step moves them to the output of the port buffer ``input220``,
which lies 5 to 8 um from them. Every later stage of the scan enable tree
inverts, so no other net of the tree carries ``scan_en`` in its own
polarity. The port then meets its buffer alone, and ``scan_en`` may switch
in shift.

The ECO has shift constraints of its own (``eco/shift.sdc``). They hold
``scan_en`` at 1 on the SE pins of the scan flip-flops and on the B pins of
the scan-out ANDs, and not on the port, because OpenSTA with the kit's
Liberty passes no rising edge through a clock gate whose SE is held at 1.
Clocks and port budgets are sourced from the released constraints. The
sign-off configuration's shift mode and the hand-off shift SDC of ``make
eco-views`` read them. The released constraints stay as they are, because
the release layout has no buffer in front of the scan-out ANDs.

Plan
----

These figures were set before the recorded run (run record of the alarm ECO)
and are the goals of the sign-off configuration. The cone figures come from
the cone report of the edits, which depends only on the ECO netlist and the
released database.

=============================  ===========  ============================================
Figure                         Expected     Basis
=============================  ===========  ============================================
new flip-flops                 64           24 THRESHOLD and 40 ALARM bits
gates added by the cone edits  1,245        cone report
gates removed                  1,002        cone report; the replaced read mux and its
                                            decode
buffers added by the repair    at most 300  a trial run on the same inputs needed 170
                                            setup buffers and no hold buffer
cells added                    at most      1,245 + 64 + 300
                               1,609
cells moved, cells resized     0            start cells are locked and held
nets rerouted                  at most      3,333 nets touched by the edits (two of
                               5,500        them by the scan enable step), two for each
                                            repair buffer (600) and a third of the
                                            touched nets moved by the router (1,111)
clock leaves used              at least 32  two new flip-flops a leaf at most
chain lengths                  7 x 1,080,   8,641 flip-flops in eight chains
                               1 x 1,081
hold at FF, setup at SS        at least 0   repair margins of 5 ps (hold) and 10 ps
                                            (setup) on the router's timing
=============================  ===========  ============================================

The repair margins are set against the release, whose worst hold at FF was
9.8 ps on the router's timing of extracted wires and 9.7 ps at sign-off. A
hold margin of 5 ps leaves every release endpoint alone, and a setup margin
of 10 ps lies below the release's worst setup slack on the same timing
(15.0 ps), so that only the new paths are repaired.
