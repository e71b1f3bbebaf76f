RTL freeze
==========

The RTL is frozen at commit 18a50ed, the last commit that changed ``rtl/``.
Every later commit changed the layout scripts, constraints, checks, tests
and documents only. The freeze holds these figures:

======================  ============================================================
Item                    Frozen value
======================  ============================================================
RTL commit              18a50ed
``CHANNELS``            40 (range 24 to 40; the count nearest 50,000 cells)
synthesis               27,360 cells (sign-off's count of the synthesized netlist;
                        the synthesis log counts 27,365 with the five SRAMs),
                        8,577 registers, 7,670.5 um2 of cell and macro area
die outline             185.76 x 92.88 um (17,253.4 um2), core 2.16 to 183.6 um
                        in x and 2.16 to 90.72 um in y (``flow/config.mk``)
======================  ============================================================

The outline is the one that 52% starting utilisation at 2:1 gave for the
frozen netlist. ``flow/config.mk`` now states it as fixed coordinates, and
the specification's limits hold it as a goal: ``die_area_um2`` at most
17,253.4, stated once, in the limits file that the sign-off configuration
includes. A later change that grows the die fails sign-off.

Why the RTL could be frozen
---------------------------

The RTL changes that the runs called for are in the records of this folder:
the lane's arithmetic back to two stages after the first placement
(commit 08d4d22, placement record), and ``CHANNELS`` from 32 to 40 after the
first count (commit 18a50ed, synthesis count record). The fixes of the second
review (one rounding of the full square, the rotation tied to the strobe,
the discard of packet words up to a start, the pending history writes) are
in the first version of each unit (commits 181242f, ff4f6a0 and e1fef3e). The sign-off runs since found no RTL fault: their misses were
in the scan stitching (``scan_out`` driven in functional operation) and in
hold at the head of a scan chain, both fixed in the layout scripts
(first sign-off runs record, hold at the fast corner record).

The bench, coverage and mutants ran on the frozen RTL in the whole sign-off
run ``signoff_full_4`` of the table of runs (layout built from commit
a8e42e2): SIGNOFF PASS, lines 100%, branches 99.5%, mutants 30 of 30,
with one branch that cannot be reached (``osnr_estimator.sv``, the hold
while a history read is not granted, which the bench cannot provoke from
the ports; an assertion in the RTL covers it).
