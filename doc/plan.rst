Design plan
===========

The OSNR monitor estimates the optical signal-to-noise ratio of each channel
of a coherent receiver from its pilot symbols. One instance serves one carrier
of a four-carrier DSP, and four instances are abutted from west to east. The
block is hardened on ASAP7 at 1.015625 GHz (984.615 ps) at the SS corner
(0.63 V, 100 C) as the single level ``osnr_monitor``, with four history
SRAMs, one state SRAM and the standard cells around them.

The equalizer delivers four pilots per cycle, one per lane. Each lane forms
three moments per pilot and adds them into per-channel sums. At the end of a
block of 256 pilots per channel the sums go to the lane's history SRAM. A
shared estimator then reads each channel's sums, forms signal and linear
noise, smooths them in the state SRAM, and divides the scaled signal by the
noise to give the OSNR referred to 0.1 nm. Configuration and read-out use an
in-band packet stream that passes through every instance.
doc/interface.rst gives everything seen at the ports and registers.

Sizing
------

The parameter ``CHANNELS`` (C) sets the size, and the other sizes follow.

=====================================  ==================  ==========
Quantity                               Rule                At C = 40
=====================================  ==================  ==========
channels per lane (L)                  C / 4               10
cycles between pilots of a channel     L                   10
pilots per channel per block           fixed               256
block (update period)                  64 C cycles         2,560
history slots                          floor(256 / L)      25
history words used                     slots x L           250 of 256
state words used                       2 C                 80 of 128
clock gates                            4 C                 160
estimator budget per channel           56 cycles           56 of 64
=====================================  ==================  ==========

C may be set from 24 to 40 in steps of four. The block is built with
C = 40. The first synthesis at C = 32 gave 24,707 cells and about 28,000
placed instances, and each channel adds about 300 cells, so the top of the
range is the one nearest the requirement's estimate of 50,000 cells.

Measured at C = 40, the block has about 27,400 synthesized cells (27,360 in
the netlist that sign-off counts, 27,365 with the SRAMs in the count by unit)
and about 32,000 placed cells (31,683 in the fourth whole sign-off run, taps,
fill and decap included there), against the requirement's estimate of
50,000. The count by unit is in the run record of the synthesis count
(section "At 40 channels"): lanes 6,294, banks 8,636, estimator 7,101,
channel registers 2,705, packet port 1,965. The specification's cell ceiling
is 64,000, twice the measured placed size. No logic is added to reach a
size. A pass of the estimator takes at
most ``16 + 56 C`` cycles, which is inside the ``64 C`` cycles of a block for
every C in range, since ``8 C > 16``.

Units
-----

===============  ===================  ===============================================================
Instance         Module               Function
===============  ===================  ===============================================================
``u_rst``        ``osnr_reset``       reset input register and its two-stage distribution pipeline
``g_lane[l]``    ``osnr_lane``        pilot input registers, rotation, c, p and u for lane l
``g_lane[l]``    ``osnr_acc_bank``    L channels of block sums, framing, history writes
``g_lane[l]``    ``osnr_hist_ram``    ``fakeram_256x64`` with its port arbiter
``u_est``        ``osnr_estimator``   S and N, smoothing, F and K scaling, division
``u_state``      ``osnr_state_ram``   ``fakeram7_128x64`` with its port arbiter
``u_chan``       ``osnr_chan_regs``   per-channel OSNR results and enhancement factors, side bus
``u_cfg``        ``osnr_cfg``         packet stages, register file, indirect memory reads
===============  ===================  ===============================================================

Clock gates sit behind ``osnr_clock_gate``, an ICG cell whose test enable is
``scan_en``. Each channel's sums have two gates of 39 flip-flops, and its
result and factor registers one gate each. The internal reset is ORed into
every gate enable, because a synchronous reset reaches only flip-flops that
are clocked.

Lane
----

For each pilot with inputs I and Q (10 bits signed) and signs sI, sQ from the
reference:

========  ===============  ==================
Value     Definition       Width
========  ===============  ==================
c         sI I + sQ Q      12 bits signed
t         sI Q - sQ I      12 bits signed
p         I² + Q²          20 bits unsigned
u         t t'             22 bits signed
========  ===============  ==================

t' is the t of the previous pilot of the same channel. It is 0 for the first
pilot of each channel after the lane starts a block from the unframed state
(after reset, after the enable is set, and at the first strobe). Later strobes
do not clear it. The lane ignores pilots until the first strobe, and from then
on it assigns channels by the rotation that each strobe restarts. The lane
pipeline is an input register at the pins, two arithmetic stages and a
register into the bank.

Accumulation and framing
------------------------

Each channel has three sums: Σc (20 bits signed), Σp (28 bits unsigned) and Σu
(30 bits signed), 78 bits in all. The first pilot of a channel in a block
loads its sums, the others add to them. A channel recurs every L cycles, so
the read-modify-write has L - 1 cycles and needs no forwarding.

A saturating counter counts the valid cycles since the last strobe. A strobe
closes the open block, which is complete when the counter shows exactly
``256 L``. The first strobe after reset or enable only opens a block. An
incomplete block is counted as dropped and is neither stored nor estimated.

When a complete block closes, a pending bit is set for each of its channels.
The next pilot of each channel (the first of the new block for that channel)
loads its sums, and while the pending bit is set the old sums are written to
history in the same cycle and the bit is cleared. An early strobe that closes
the new block before a channel's first pilot therefore loses nothing: that
channel's sums still hold the complete block and are written when its next
pilot arrives. A second complete block cannot close before every channel has
had a pilot, so a pending bit is never overwritten.

The history word packs Σc, ``floor(Σp / 64)`` and ``floor(Σu / 256)`` as
doc/interface.rst shows, at address ``slot L + k`` for the channel in
rotation position k. The slot counts complete blocks modulo ``floor(256 / L)``.

Estimator
---------

When the last pending write of a complete block is done, the estimator waits
16 cycles and then handles the enabled channels of that block in channel
order, one at a time. For each channel it reads the history word (Σc, P, U),
forms the block's signal and linear noise with four fraction bits, rounding
once:

::

    S16 = floor(Σc² / 2^13)                       24 bits unsigned
    N16 = 4 P - 8 U - ceil(Σc² / 2^13)            26 bits signed

These are 16 times S = c̄²/2 and N = p̄ - c̄²/2 - ū/2, where c̄, p̄ and ū
are the block means. Because ``|s|² = 2`` the signal is half the squared mean
correlation, and the correlated noise carried by u is halved likewise. The
square is taken of the full Σc before any shift, so no precision is lost
before the single rounding.

The estimator then reads both state words of the channel (mS, mN) and smooths
by 1/16 per block, with arithmetic shifts that round toward minus infinity:

::

    mS' = mS + ((S16 - mS) >>> 4)
    mN' = mN + ((N16 - mN) >>> 4)

The first complete block after reset, after the enable is set or after the
channel's mask bit is set loads ``mS' = S16`` and ``mN' = N16`` instead. A
flag per channel in flip-flops records that the state is written. Both words
are written back.

The result is formed from the smoothed values, the channel's factor F (U2.14)
and the bandwidth constant K (U4.12):

::

    A = mS' F K                                   56 bits unsigned
    OSNR = 0                                      if A = 0
    OSNR = 2^24 - 1                               else if mN' <= 0
    OSNR = min(floor(A / (mN' 2^14)), 2^24 - 1)   otherwise

The quotient is U12.12 and truncates. Because
``floor(A / (mN' 2^14)) = floor(floor(A / 2^14) / mN')``, the low 14 bits of A
are dropped first, and a 24-step radix-2 restoring division, as in *Estudio de
divisores binarios en hardware*, section 2.1.3 (División con restauración),
divides the remaining 42 bits by mN'. A dividend of ``2^38 mN'`` or more
saturates before the division starts, so 24 quotient bits always suffice and
the result is the exact floor.

Every multiplier is pipelined in two stages. The schedule for one channel is
at most 56 cycles. The estimator's pipeline holds in any cycle in which its
SRAM request loses arbitration, so it never takes data from a lost request.

Memories
--------

========  ===================  ===============  =============================================
Instance  Macro                Size             Content
========  ===================  ===============  =============================================
u_hist    ``fakeram_256x64``   16.72 x 42.0 µm  L channels x floor(256 / L) blocks of moments
u_state   ``fakeram7_128x64``  16.72 x 21.6 µm  smoothed signal and noise, 2 words per channel
========  ===================  ===============  =============================================

Each has one port, read data one cycle after the request. At the history
memories block-end writes come first, then the estimator, then indirect reads.
At the state memory the estimator comes first. The project has its own
simulation models of both macros, because ``fakeram7_128x64`` ships none and
the shipped ``fakeram_256x64`` model ORs a write into the old word. Both
Liberty views are typical only, so the SRAMs are timed with a 10% derate and
figures that depend on them are estimates.

Configuration packets
---------------------

Every packet word passes through exactly three registers: stage 1 at the west
edge, stage 2 in the centre and stage 3 at the east edge. Writes and in-place
reads act as a data word enters stage 2, so the read multiplexer sits in the
centre beside the channel registers. The running register address is kept one
word ahead, so the multiplexer select is settled before the word arrives.

Clock, reset and modes
----------------------

There is one clock, ``clk``, entering at the south-west corner. The reset is
synchronous, registered at the pin and sent through two more stages, so every
port accepts transfers from the third edge after ``rst_n`` is sampled high.

==========  ============  =============  =====================================
Mode        Period        Held           Purpose
==========  ============  =============  =====================================
``func``    984.615 ps    scan_en = 0    operation and at-speed capture
``shift``   5.0 ns        scan_en = 1    scan shift at 200 MHz
==========  ============  =============  =====================================

Every flip-flop becomes a scan flip-flop (SDFHx1, which has no asynchronous
reset, hence the synchronous reset), in eight chains balanced to within one
flip-flop and stitched by placement.

Power grid
----------

The SRAM row along the north edge draws about 70% of the block's power
(32.3 mW of 45.9 mW at TT in the sign-off runs), so the grid is sized for the
path from the bumps to the end SRAMs. The drop budget is the specification's
2% of the 0.7 V supply at the typical corner, 14 mV per rail.

=========  =========================================================  ===============================
Layer      Straps                                                     Joined to
=========  =========================================================  ===============================
M1, M2     cell rails, 0.018 µm                                       M5 at every crossing
M5         pairs of 0.12 µm every 5.4 µm; over each SRAM and 0.5 µm   M4 pins of the SRAMs, M6
           around it, 0.504 µm every 2.7 µm per net instead
M6         0.288 µm, VDD and VSS alternating every 2.7 µm             M8 by a via stack at every M9
                                                                      column, with an M7 pad
M7         no straps, landing pads of the stacks only                 \
M8         1.7 µm over each M6 strap of its net, pitch 5.4 µm         M9 at every crossing
M9         1.7 µm, VDD and VSS alternating every 2.7 µm; the pins     the chip's bumps
=========  =========================================================  ===============================

M8 and M9 keep the kit's 1 µm spacing for wide metal and stay under its
2 µm width limit. The bump array assumed and the alignments covered are
given in the integration notes (section Supply).
