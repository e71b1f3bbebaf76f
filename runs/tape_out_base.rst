The tape-out base of the 150 GBd grade
======================================

Release 2.1 rebuilds the 150 GBd grade so that it can be taped out and
changed afterwards in the metal layers alone. Its scan chains are ordered
again after the clock tree, its routed repair keeps a setup margin, and 59
groups of spare cells stand in the base layers. Interface, outline, pins,
SRAM row, power grid, M7 tracks and port budgets are those of release 1.2
and 2.0, and the locked limits of the grade are unchanged. This record
gives the measurement that each change answers, the runs that led to the
layout, and what stayed open. The release run of release 2.1 has the final
figures (run record of release 2.1).

Measurement on release 2.0
--------------------------

``make fast-hold-report`` (``flow/scripts/hold_report.tcl`` and
``hold_summary.py``) counts the hold buffers of a routed layout by the pin
that they finally drive and by the stage that added them, reads the clock
arrivals at FF across every scan link and at each SRAM, and compares the
flow's placement estimate of hold slack with extracted hold slack on the
same endpoints. It was run on the routed grade of release 2.0 (DEF MD5
140c9046..., sign-off's extracted SPEF), kept outside the repository; that
layout rebuilds from commit e1e04c3.

============================  =======  ==========  ======  ============
Pin driven                    Buffers  Post-CTS    Route   Routed repair
============================  =======  ==========  ======  ============
SI of a scan flip-flop        1,881    655         644     582
D of a flip-flop              201      27          80      94
SRAM input                    261      206         53      2
output port                   35       1           7       27
another hold buffer           420      382         34      4
logic into an SRAM or D       24       18          2       4
total                         2,822    1,289       820     713
============================  =======  ==========  ======  ============

Of the 8,633 scan links, 1,879 carried 1,937 hold buffers, and only 2 of
those joined two flip-flops of one clock leaf. On 1,511 of them the capture
flip-flop was clocked later than the launch flip-flop, and 90% of the links
with 10 to 20 ps of skew at FF carried buffers. The chains were stitched
after global placement, by position alone, so a chain crossed leaves in
whatever order their flip-flops lay. The five SRAM clock pins were clocked
within 6.5 ps of the mean of the flip-flops that drive their inputs at FF
(within 10.4 ps at SS), so the tree needed no change for them; their 261
buffers answer the SRAM model's own hold requirement.

Runs
----

All runs are of the grade's flow at 8 threads in the working folder, from
synthesis (unchanged, 28,094 cells) onward.

========  ===========================================  =======  ======  =========  ========================
Run       Change                                       Setup    Hold    Hold       Result
                                                       SS (ps)  FF (ps) buffers
========  ===========================================  =======  ======  =========  ========================
2.0       release 2.0                                  +32.7    +11.8   2,822      released
t1        spares, each group moved aside by a tap;     +30.4    +12.2   1,256      window rule missed
          chains reordered after the tree
t2        spares split around taps                     +8.0     +12.2   1,153      setup short
t3        routed repair's setup margin 25 ps           +8.0     \       1,153      repair taken back
t4        hold repair kept to the setup margin         +25.3    +12.2   1,142      parasitics missing
t5        tie cells named apart from their nets        +25.3    +12.2   1,142      every check passed
========  ===========================================  =======  ======  =========  ========================

The first spare placement moved a group sideways to clear a tap cell, and
the spare check found a 30 um window with only two groups, where taps at
x = 52.06 um pushed two groups 2.79 um east. Placing each cell of a group
past any tap in its way keeps the group on its grid point to within a tap's
width, and every window then held four groups.

That layout gave +8.0 ps of setup at SS on three paths from ``nef_valid``
to ``u_chan.side_select[23]``, ``[27]`` and ``[31]``:

.. code-block:: text

   0.4430    0.6781 v input external delay
   0.0416    0.7236 v input115/Y (BUFx4_ASAP7_75t_R)
   0.0295    0.7679 ^ hold3764/Y (BUFx2_ASAP7_75t_R)
   0.0299    0.9778 ^ hold3753/Y (BUFx2_ASAP7_75t_R)
                     0.0080   slack (MET)

Both hold buffers came from the routed repair stage. The side bus's decode
is shared by registers on early and late clock leaves, and the repair fixed
the late ones' hold on the shared logic, which slowed the early ones' setup
path, since ``repair_timing -hold`` protects setup down to a margin of 0.
Raising the repair stage's setup margin to 25 ps alone changed nothing: the
setup repair's worst endpoint is ``scan_out``, whose port-to-port path from
``scan_en`` is timed only by the layout constraints, and the repair, timed
in full, ended worse than it began and was taken back. The hold repair now
takes the same setup margin (``-setup_margin``), and the three paths came
back to +25.6 to +27.1 ps, with 1,142 hold buffers in all.

The first whole sign-off run of that layout failed ``parasitics`` on the 118
tie nets and could not read the netlist for ``equiv``, ``rtl``,
``structure``, ``crossings`` and ``power``: each tie cell had the name of
the net it drives (``spare_00_high``), and the SPEF read back lost the
net's wires, as the clock trunk's nets once did. The tie cells are named
``spare_NN_tie_high`` and ``spare_NN_tie_low`` now, and the layout is
otherwise the same.

Hold margin
-----------

On the routed grade, the placement estimate of hold slack at FF was
compared with the extracted slack on every endpoint (``make
fast-hold-report``, section 4; t5):

==============  =========  ============  ===========  =====  ==========
Endpoints       Count      Mean of est.  99th         Worst  Below 20 ps
                           minus extr.   percentile          extracted, worst
==============  =========  ============  ===========  =====  ==========
scan SI         8,759      0.0 ps        6.9 ps       23.8   3.7 ps (189)
flop D          8,616      -0.5 ps       8.4 ps       21.7   none
SRAM input      369        -3.4 ps       9.7 ps       14.4   none
output port     35         +7.4 ps       15.0 ps      15.0   none
==============  =========  ============  ===========  =====  ==========

The estimate is unbiased on the scan links and flip-flop inputs, but single
endpoints read up to 23.8 ps more slack than extraction gives, and the
release 2.0 layout showed the same (up to 22.8 ps; release 1.2 up to
29.0 ps). A smaller margin before routing would leave more of those to the
route stage and the routed repair, so the grade keeps 10 ps
(``HOLD_SLACK_MARGIN``), and the routed repair keeps 10 ps of hold on
extracted wires.

Clock tree
----------

The chains are reordered after the tree is built and before the hold
repair, so the reorder does not change the tree. The tree of t5 spans
213.9 to 237.1 ps at SS on extracted wires, 23.2 ps of skew, against 211.4
to 240.4 ps and 29.0 ps in release 2.0 and 225.1 to 242.8 ps and 17.6 ps
in release 1.2. The latest sinks are the channel registers
(``u_chan.g_chan[24].factor[12]``, 237.1 ps), which lie farthest from the
die centre where the trunk ends, as in release 1.2; the earliest are bank
registers near the centre (``g_lane[3].u_acc.old_sum[77]``). The tree
builder reported no skew spent on purpose (``CTS-0911``) in either grade,
and both stay under the 40 ps that ``CLOCK_MAX_SKEW`` allows it; the grade's
spread over release 1.2 comes from its earliest sinks, 11 to 14 ps earlier,
which the tree builder's clustering of a different placement gives. The
spare flip-flops add 118 sinks on 67 ungated leaves.

IR drop
-------

``make fast-ir-alignments`` ran sign-off's ir check on the t5 layout at
each of the 12 bump alignments of the power grid's record, three at a
time, in 24 min 32 s. The worst drop stays where release 2.0 had it: VDD
1.62% at alignment b and VSS 1.55% at alignment d. The grid is the same,
and the spares add 101.5 um2 of cells that do not switch in operation.

Not checked
-----------

The reordered chains' wire between flip-flops grew from 25.0 mm to
33.1 mm; its effect on shift power was not measured here, and was later
estimated at TT as 10.585 mW for release 2.0's chains and 10.567 mW for
these (run record of shift power). The spare groups'
reach was reported and not judged: the channels between the SRAMs hold one
column of groups, and 653 of bank 3's 1,055 cells have fewer than four
groups within 20 um (``make fast-spares``).
