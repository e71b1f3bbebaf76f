Synthesis count by unit
=======================

The first synthesis of the full RTL (CHANNELS = 32) was counted by unit with
``make synth-units``, which keeps the module borders but optimises across
them, on commit 143ce68. The flat netlist of ``make synth`` from the same
sources has 24,707 cells, 7,437 of them registers, and 7,175.5 um2 of cell
and macro area. Counts are cells after synthesis, before scan, port buffers,
clock tree and repair.

=====================================  ============  ========  =======  ==========
Unit                                   Plan, cells   Cells     Flops    Gates
=====================================  ============  ========  =======  ==========
lanes (4 x ``osnr_lane``)              \             5,861     1,384    0
banks (4 x ``osnr_acc_bank``)          \             7,367     3,463    64
lanes with banks                       12,800        13,228    4,847    64
``osnr_estimator``                     9,700         6,942     969      0
``osnr_chan_regs``                     4,300         2,174     1,328    64
``osnr_cfg``                           700           1,704     290      0
``osnr_reset``                         \             5         3        0
SRAM wrappers (5)                      \             249       0        0
top level glue and port buffers        \             405       0        0
total                                  27,000        24,707    7,437    128
=====================================  ============  ========  =======  ==========

The plan put the channel registers and the read multiplexers together at
4,300 cells. The read multiplexer sits in ``osnr_cfg`` in the RTL, so the
two rows are best compared as a sum: 3,878 cells against 5,000 planned.
The estimator came out 2,758 cells under the plan, and the lanes with their
banks 428 over it.

The routed design of the same commit holds 28,781 cells, taps, fill and
decap left out, of which 1,328 (4.6%) are SLVT. That is far from the
requirement's estimate of 50,000 cells, as the design review expected
(finding R9).

Not checked: the count at other channel counts. A synthesis at C = 40
would show how close the upper end of the range comes to 50,000.

At 40 channels
--------------

After the count, CHANNELS was set to 40 (commit 18a50ed). The same count
then gave 27,365 cells and 8,577 registers: lanes 6,294, banks 8,636,
estimator 7,101, channel registers 2,705, packet port 1,965, and 160 clock
gates. The routed design of that commit holds 32,050 cells, taps, fill and
decap left out, 1,439 (4.5%) of them SLVT.
