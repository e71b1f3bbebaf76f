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

Every packet word passes through exactly three registers, stage 1 meant
for the west edge, stage 2 for the centre and stage 3 for the east edge
(section As placed gives where they lie). Writes and in-place
reads act as a data word enters stage 2, so the read multiplexer sits in the
centre beside the channel registers. The running register address is kept one
word ahead, so the multiplexer select is settled before the word arrives.

Floorplan
---------

The floorplan follows the data flow. Pilots enter on the south edge and
move north through their lane and its accumulator bank to the lane's
history SRAM, so each lane keeps to its own quarter of the width. The five
SRAMs stand in one row against the north edge, with their pins facing the
centre, where the shared estimator and the channel registers sit below the
state SRAM. Packets cross from the west edge to the east edge in the band
just south of the SRAM row. The clock enters at the south-west corner.

Outline
~~~~~~~

The outline is sized from the cell and SRAM area of the synthesized netlist
at the starting utilization of 52% and a die of 2:1 (``outline.tcl``). Every
flip-flop is counted at the size of the SDFHx1 that replaces it after the
floorplan, 1.35 x 0.27 µm against 1.08 x 0.27 µm for the DFFHQNx1 of the
netlist. The core's edges lie on a grid of 2.16 µm, the least common
multiple of the 0.27 µm row height and the 0.048 µm pitch of the M4 and M5
tracks, and also 40 sites of 0.054 µm. The core is inset by one grid step
(m = 2.16 µm) on every side. A die of 2:1 around a core of height h then
has a core width of 2h + 2m, so h is solved from 2h² + 2mh = A / 0.52 and
rounded to the nearest grid step, and the width follows from the ratio.

=====================================  ===========================  ===============
Quantity                               Rule                         Release netlist
=====================================  ===========================  ===============
instances                              synthesized, 5 SRAMs         27,365
area as synthesized                    \                            7,744.72 µm²
of which SRAMs                         4 x 702.24 + 361.15          3,170.11 µm²
flip-flops counted as SDFHx1           8,577 x 0.0729               +625.26 µm²
cell and SRAM area A                   \                            8,369.98 µm²
core area sought                       A / 0.52                     16,096.1 µm²
core height, solved                    2h² + 2mh = A / 0.52         88.64 µm
core height h                          41 steps of 2.16 µm          88.56 µm
core width                             2h + 2m, 84 steps            181.44 µm
die                                    (2h + 4m) x (h + 2m)         185.76 x 92.88 µm
die area                               \                            17,253.4 µm²
core area                              \                            16,068.3 µm²
utilization at the start               A / core area                52.1%
rows                                   h / 0.27, width / 0.054      328 rows of 3,360 sites
lane column                            core width / 4               45.36 µm
=====================================  ===========================  ===============

The instances, the areas and the flip-flop count are those that ``make
clock-split`` prints for the release netlist, and the rows below them are
derived from its area A. The outline was frozen with the RTL at these
figures. It stands in the flow settings as ``CORE_AREA`` and ``DIE_AREA``,
so ``outline.tcl`` computes it only when they are removed, and the sign-off
configuration bounds the die area at 17,253.4 µm². Any cell and SRAM area
from 8,155 to 8,558 µm² gives the same 41 steps of height. In the release
run the placed cells, taps and SRAMs took 53.3% of the core (floorplan
check, which allows 52% within 2 points).

SRAM row
~~~~~~~~

``macros.tcl`` finds the history SRAMs by their lane index and the state
SRAM by its master, and places all five as one row whose tops are flush
with the north edge of the core. The outer two are flush with the west and
east core edges and the four gaps between the five are equal:

::

    gap = (181.44 - 5 x 16.72) / 4 = 24.46 µm

Positions are given from the die's south-west corner. The SRAM pins lie on
one side edge of the macro, the west edge in R0, so MY puts them on the east
edge.

=====================  ==================  ================  ==============  ======  =========
Instance               Serves              x (µm)            y (µm)          Orient  Pins face
=====================  ==================  ================  ==============  ======  =========
``g_lane[0].u_hist``   lane 0, estimator   2.16 to 18.88     48.72 to 90.72  MY      east
``g_lane[1].u_hist``   lane 1, estimator   43.34 to 60.06    48.72 to 90.72  MY      east
``u_state``            estimator           84.52 to 101.24   69.12 to 90.72  MY      east
``g_lane[2].u_hist``   lane 2, estimator   125.70 to 142.42  48.72 to 90.72  R0      west
``g_lane[3].u_hist``   lane 3, estimator   166.88 to 183.60  48.72 to 90.72  R0      west
=====================  ==================  ================  ==============  ======  =========

Each history SRAM is written by its lane's bank, L words for every complete
block, and read by the estimator one channel at a time and by the packet
port's indirect reads. It stands at the north end of its lane's path, so the
south and middle of each column are left to the lane and its bank. Every pin
edge faces the centre, where the estimator reads all five, and each history
SRAM's pin edge lies inside its own lane's column (pin edges at 18.88,
60.06, 125.70 and 166.88 µm against column borders at 47.52, 92.88 and
138.24 µm). The state SRAM holds the estimator's state, read otherwise only
by the packet port, and is centred on the die above the estimator, its pins
sharing the third gap with those of ``g_lane[2].u_hist``.

The tap cell step cuts the rows 2 µm back from every side of a macro
(``MACRO_ROWS_HALO_X`` and ``MACRO_ROWS_HALO_Y``), which is the SRAMs' only
keep-out for standard cells. The power grid's own SRAM halo of 0.5 µm is
given under Power grid. Rows shorter than 14 µm beside a macro get no tap
cells, so the gap beside every SRAM is either zero or at least 14 µm, which
is why the outer SRAMs are flush with the core edges. The rows between two
SRAMs are 24.46 - 2 x 2 = 20.46 µm long, 20.41 µm on the site grid. The
floorplan check (``make check-floorplan``) on the release layout found the
order, orientations and flush edges as above, a shortest row of 20.41 µm and
keep-outs of at least 2.01 µm.

Placement of the units
~~~~~~~~~~~~~~~~~~~~~~

The flow defines no placement regions. Each unit is tied to its own pins or
its own SRAM, or to all five SRAMs at once, and the timing-driven placer is
left free to find the arrangement from that connectivity, so that repair and
clock buffers can use any free row. The target density of global placement
is 62% (``PLACE_DENSITY``).

==========================  ========================  ==========================  ======================================
Unit                        Instance                  Meant to lie                Held there by
==========================  ========================  ==========================  ======================================
lane l                      ``g_lane[l].u_lane``      column l, at the south      its 22 pilot pins over the middle half
                                                      edge, lane 0 at the west    of the column (pin positions)
accumulator bank l          ``g_lane[l].u_acc``       column l, between its lane  the placer, between the lane's output
                                                      and its history SRAM        registers and the SRAM's pin edge
estimator                   ``u_est``                 centre, south of            the placer, drawn by the pin edges of
                                                      ``u_state``                 all five SRAMs (macro positions)
channel registers           ``u_chan``                centre, beside the          the placer, drawn by the side bus pins
                                                      estimator and stage 2       in the centre of the south edge, the
                                                                                  estimator's results and stage 2
packet stage 1              ``u_cfg.stage1_*``        west edge, packet band      the ``cfg_in_*`` pins (pin positions)
packet stage 2              ``u_cfg.stage2_*``        centre                      the placer, drawn by the read
                                                                                  multiplexer's sources in ``u_chan``
                                                                                  and the register file
packet stage 3              ``u_cfg.cfg_out_*``       east edge, packet band      the ``cfg_out_*`` pins (pin positions)
==========================  ========================  ==========================  ======================================

As placed
~~~~~~~~~

.. figure:: images/placed.png
   :width: 520

   The release layout after detailed placement, each unit in its own colour
   (``make picture``). The cyan lines are the route of the clock trunk,
   which the clock tree stage inserts later.

The release layout was measured unit by unit with ``make
placement-units`` (run record of the placement by unit). The SRAM row is
as placed by the macro script. The estimator wraps round the state SRAM
and fills the row's middle from H1 to H2, so banks 0 and 3 take the gaps
between H0 and H1 and between H2 and H3, 28 µm from their SRAM pins, and
draw lanes 0 and 3 about 20 µm north of their pins. Banks 1 and 2 sit below
the row, 42 to 44 µm from their SRAM pins, with lanes 1 and 2 under them at
the south edge. The channel registers lie in the centre below the estimator.

The packet stages do not lie where the plan puts them. Stage 1 sits 64 to
72 µm in from the west edge, stage 2 east of the centre (103.5 to 149.9 µm)
and stage 3 near the east edge (129.5 to 178.1 µm), because the placer
draws them towards the packet port's decoder and register file in the
centre, and nothing in the floorplan holds them. Neither this nor any other
unit's position costs slack, hold buffers or clock spread in the release
run:

- every unit's worst setup path is local, and the west inputs keep
  +401.7 ps at SS;
- the 35 west inputs take 0.9 hold buffers a bit, fewer than the pilot bits
  (2.1 to 3.0), whose pin registers lie 16 to 28 µm from their pins;
- the near banks' SRAMs take as many hold buffers (96 and 118) as the far
  ones' (115 and 104);
- every unit's clock arrivals spread 3.5 to 13.0 ps, and units far from the
  clock entry arrive no later.

The floorplan is therefore kept. Placement regions at the west edge, in
the centre and at the east edge would hold the stages as planned, at the
cost of 2 to 3 hold buffers on each cfg_in bit and about 30 µm more wire
between stages 1 and 2.

The empty areas in the south-west and south-east corners and under the
state SRAM carry no blockage, region or group, and rows and rails run
through them. The south-west corner holds the port buffers of ``rst_n``
and of lane 0's first pilot pins (0.3% of its area in cells), and the clock
pin, whose trunk buffer the clock tree stage adds. The south-east corner
holds lane 3's last pilot pins and the 17 scan pins with their port cells
(2.6%). Lanes 0 and 3 have been drawn north towards their banks, which
leaves both corners nearly empty. The hole under the state SRAM (55.5 µm²
at x 88 to 100 µm, y 50 to 60.5 µm) is the seam where the estimator meets
the packet port's logic. At 53.3% use against a placement density of 62%
the placer leaves such gaps where no net pulls. The trunk's last buffer is
placed there at the clock tree stage.

Pins
~~~~

``pins.tcl`` places the south pins on M5 and the west and east pins on M4,
each centred on the nearest track of its layer (0.012 + 0.048 k µm). The
integration notes list every pin with its offset (section Pins and edges).
The positions below are those that the script computes before it snaps
them, which moves a pin by at most 0.024 µm. Columns are the lane columns
of the outline.

===================  ===============================================  =================  ===========================
South edge group     Pins, west to east                               x (µm)             Rule
===================  ===============================================  =================  ===========================
clock                ``clk``                                          3.16               core edge + 1.0
reset                ``rst_n``                                        4.16               core edge + 2.0
lane 0               ``pilot_i[0:9]``, ``pilot_q[0:9]``,              13.50 to 36.18     middle half of column 0,
                     ``pilot_ref[0:1]``                                                  pitch 1.08
lane 1               ``pilot_i[10:19]``, ``pilot_q[10:19]``,          58.86 to 81.54     middle half of column 1
                     ``pilot_ref[2:3]``
strobes, side bus    ``pilot_valid``, ``pilot_block_start``,          87.89 to 97.87     centre ± 0.11 column,
and straps           ``nef_valid``, ``nef_channel[0:5]``,                                pitch 0.356
                     ``nef_value[0:15]``, ``inst_id[0:3]``
lane 2               ``pilot_i[20:29]``, ``pilot_q[20:29]``,          104.22 to 126.90   middle half of column 2
                     ``pilot_ref[4:5]``
lane 3               ``pilot_i[30:39]``, ``pilot_q[30:39]``,          149.58 to 172.26   middle half of column 3
                     ``pilot_ref[6:7]``
scan                 ``scan_en``, ``scan_in[0:7]``,                   173.53 to 182.60   0.2 column ending 1.0
                     ``scan_out[0:7]``                                                   inside the core edge
===================  ===============================================  =================  ===========================

Each lane's pins lie in its own column below the lane's input registers. The
two pilot strobes go to all four lanes, so they are placed in the centre,
which keeps the longest of their four routes short. The side bus writes the
channel registers in the centre, and the straps join the same group. The
clock takes the corner where the chip's spine ends (Clock tree), with the
reset beside it. Scan, which shifts at 200 MHz, takes the east end of the
edge.

The packet pins are placed from the top of the packet band down. The top
offset is the core's north edge less the history SRAM's height less 2.0 µm:

::

    90.72 - 42.0 - 2.0 = 46.72 µm, on the M4 track at 46.716 µm

``cfg_in_data[0]`` and ``cfg_out_data[0]`` take the top offset, and the data
bits 1 to 31, ``valid``, ``start`` and ``end`` follow, each 0.48 µm (ten M4
tracks) lower, down to 30.396 µm for ``end``. The band ends level with the
first row below the history SRAMs and lies between the lanes and the SRAM
row, level with the centre where stage 2 is meant to sit. The west and east
pin of each pair take their offset from the same expression and the same
track rule, so the offsets are equal by construction, and the pin check
holds the routed layout to it.

Rows, taps and layers
~~~~~~~~~~~~~~~~~~~~~

The core holds 328 rows of 3,360 sites. Cut around the five SRAMs they
become 742 rows. Each row has an end cap at both ends, and the taps stand in
a checkerboard, about 50 µm apart along a row and shifted by 25 µm from one
row to the next. The release build has 1,484 end caps and 660 taps, all
``TAPCELL_ASAP7_75t_L``. There is no placement blockage and no instance
halo. The west and east edges are kept clear of every shape but the packet
pins, as the integration notes give (section Pins and edges).

Signals are routed on M2 to M6 (``MIN_ROUTING_LAYER``,
``MAX_ROUTING_LAYER``), and the clock trunk on M5 and M6 but for the short
pieces that reach its buffers' pins. M7 is left to the chip for routes over
the array and holds only the landing pads of the supply via stacks (Power
grid). M8 and M9 carry the supply. The layer check of the release run found
no signal wire above M6 and 2,304 of the 2,903 M7 tracks free over the full
height of the die.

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

Clock tree
~~~~~~~~~~

The clock pin is the westmost pin of the south edge, on M5 at 3.18 µm from
the south-west corner, where the chip's spine ends. A trunk of four BUFx16f
SLVT buffers (``CLOCK_TRUNK_CELL``) carries the clock from the pin to a tap
at the die centre, and the tree builder balances every sink below the tap
(``clock_trunk.tcl``). The trunk runs north on M5 from the core's south edge
to the centre line of the die, then east on M6 to the tap, with a buffer at
the pin, at the turn, halfway along the eastward run and at the tap. Its
nets carry a non-default rule of double width and double spacing, are routed
on M5 and M6 but for the pin access, and are excluded from repair.

=========================  ==============  ==============================  ============
Trunk buffer               Placed at (µm)  Drives                          Output (ps)
=========================  ==============  ==============================  ============
``clock_trunk_buffer_0``   3.19, 2.16      44.2 µm of M5 north             24.4
``clock_trunk_buffer_1``   3.19, 46.44     43.7 µm of M6 east              47.1
``clock_trunk_buffer_2``   48.01, 46.44    43.7 µm of M6 east              69.1
``clock_trunk_buffer_3``   92.88, 46.44    the tree, net ``clock_tap``     96.0
=========================  ==============  ==============================  ============

Positions are the buffers' lower left corners and the lengths those of the
routed nets. The positions, lengths, arrivals and cell counts in this
section are those that ``make clock-split`` prints for the release layout.
It times the layout at SS on the extracted parasitics of the views and
without derates, as the clock tree check does (``checks/clock_tree.tcl``).

Below the tap the tree is built in two passes. First the output of each of
the 160 clock gates gets leaf buffers of its own, one or two levels deep,
because a gate that drives its 39 flip-flops directly gave 274.8 ps of
clock slew at SS (run record of the trial clock tree). Then one tree from
the tap balances the gates, with the insertion behind them, against the
flip-flops without a gate and the SRAM clock pins. Both passes are held to
a skew of 40 ps in the tree builder's own figure (``CLOCK_MAX_SKEW``). The
gates are the RTL's ICGx2, four per channel: two of 39 flip-flops for the
sums, one of 24 for the result and one of 16 for the factor.

==========================  =====  ==================================================
Sinks                       Count  Cells from the pin, routed netlist
==========================  =====  ==================================================
flip-flops without a gate   3,857  4 trunk buffers, 5 tree buffers
SRAM clock pins             5      4 trunk buffers, 5 tree buffers
flip-flops behind a gate    4,720  4 trunk buffers, 2 to 4 tree buffers, the gate,
                                   1 or 2 leaf buffers
==========================  =====  ==================================================

Every sink is five or six cells below the tap. Of the gated flip-flops
2,691 lie two tree buffers below the tap with two leaf buffers behind the
gate, 1,525 lie three below with one, and 504 four below with one. The
tree below the tap holds 757 buffers, 574 of them SLVT.

Insertion and skew budget
~~~~~~~~~~~~~~~~~~~~~~~~~

The sinks cover the whole core. A tree rooted at the pin would have to
reach the north-east corner, about 270 µm of route away, where a tree
rooted at the die centre reaches every sink within about 135 µm. In the
review an RVT tree from the corner put the sinks without a gate near
325 ps and those behind a gate near 380 ps, over the specification's
350 ps (finding R7). The trunk moves the root of the balanced tree to the
centre over four SLVT stages on wide wire, so the tree spans half the
distance. The depth follows from the count. At about 40 sinks a leaf,
the 8,582 sinks need at least 215 leaf drivers, so at a branching of four
at least four levels of buffers lie below the tap (4⁴ = 256). The routed
tree has five on every path without a gate, and a gated path is five or
six cells deep with the gate counted.

The budget at SS keeps 50 ps of the 350 ps insertion limit and 20 ps of the
80 ps skew limit in reserve, because the tree is built on placement
estimates and judged on the routed and extracted layout. Each part ends
where the next begins.

====================================================  ======  ==============================================
Part                                                  Budget  Release layout
====================================================  ======  ==============================================
trunk, pin to tap                                     90 ps   96.0 ps
tree, tap to the last buffer or gate                  160 ps  90.6 to 103.9 ps to flip-flops without a gate,
                                                              100.9 to 108.9 ps to SRAM clock pins,
                                                              51.2 to 93.0 ps to a gate
leaf stage, last buffer or gate and its leaf buffers  50 ps   29.2 to 45.4 ps to flip-flops without a gate,
                                                              29.5 to 37.4 ps to SRAM clock pins,
                                                              47.4 to 86.2 ps behind a gate
insertion, every sink                                 300 ps  224.8 to 241.2 ps
skew, every sink                                      60 ps   16.5 ps
====================================================  ======  ==============================================

The trunk runs 6.0 ps over its share, and behind a gate the leaf stage runs
up to 36.2 ps over its share, while the tree above the leaf stage uses at
most 108.9 ps of its 160 ps, on the way to an SRAM clock pin. The total
holds, 58.8 ps under the budget and 108.8 ps under the limit. The earliest
sink is ``g_lane[0].u_acc.g_chan[6].sum_low[5]`` and the latest
``u_chan.g_chan[30].factor[7]``, both behind gates, and the SRAM clock pins
arrive from 229.5 to 234.8 ps. The insertion, skew and SRAM figures are
those of the clock tree check on the release layout (``make
check-clock-tree-routed``), which the release run passed. The split by part
is printed by ``make clock-split`` on the release layout, which gives the
same insertion and skew. Sign-off's clock check, which counts registers
alone and keeps the derates, gave 15.7 ps of skew in the release run.

Port registers
~~~~~~~~~~~~~~

Every port delay counts from the mean clock arrival at the block's
registers, and the chip must deliver the clock to two abutted neighbours
within 40 ps of each other in mean arrival (integration notes, section
Packet timing at the boundary). Sign-off times each port register at its own
arrival against that mean, so the spread of the port registers is spent
inside the block and the 40 ps window is left whole to the chip. In the
release layout the 227 registers that the ports reach, or that reach the
ports, scan left out, arrive from 226.8 to 236.3 ps, a window of 9.4 ps
around a mean of 231.0 ps (clock tree check). Sign-off's clock check holds
each of its 232 port registers to 5% of the period (49.2 ps) from the mean
arrival of all registers, and in the release run the farthest lay 5.0 ps
from it. The abutment timing of four copies, with the receiver 40 ps late
for hold and 40 ps early for setup, met with +561.1 ps of setup and +243.4
ps of hold at SS and +746.0 and +97.0 ps at FF (release run).

Timing budget
-------------

The constraints of each mode (``constraints/func.sdc`` and ``shift.sdc``)
read the clock and its derates from ``clocks.sdc`` and the port budgets
from ``ports.sdc``. Every figure in this section is from the release run's
sign-off, which times both modes at SS, TT and FF with the extracted
parasitics. Setup slacks are taken at SS and hold slacks at FF, where each
is worst.

=======================  ==================================  ==========================================
Item                     Budget                              Release run
=======================  ==================================  ==========================================
period, ``func``         984.615 ps                          setup slack +28.2 ps at SS, +126.7 ps at
                                                             TT, +169.2 ps at FF
period, ``shift``        5.0 ns                              setup slack +2.60 ns at SS
setup uncertainty        30 ps                               in every setup slack above
hold uncertainty         8 ps                                hold slack +30.1 ps at SS, +19.7 ps at
                                                             TT, +9.7 ps at FF, in both modes
on-chip variation        5% early and late, cells and nets   in every slack above
SRAM derate              10% early and late on the SRAM      in every slack through an SRAM, which is
                         cells, whose views are typical      an estimate
                         only
=======================  ==================================  ==========================================

The derates apply to launch and capture clock paths alike, less the
pessimism of their common part. On the worst setup path of the release run
that common part is the trunk and the first two levels of the tree, and it
gives back 21.9 ps.

Ports
~~~~~

Port delays count from the mean clock arrival at the registers (Port
registers). The minimum delay of every input and output is 0 ps, except
``cfg_out_*``. Every input is driven by a BUFx4_ASAP7_75t_R and every output
loaded with 4 fF.

===================  ===============  =============================  ===========  ========
Ports                Maximum delay    Rule                           Setup, SS    Hold, FF
===================  ===============  =============================  ===========  ========
``pilot_*``          394 ps           40% of 984.615 ps = 393.8 ps   +278.1 ps    +9.7 ps
``nef_*``            443 ps           45% of 984.615 ps = 443.1 ps   +162.8 ps    +13.2 ps
``cfg_in_*``         345 ps           35% of 984.615 ps = 344.6 ps   +401.7 ps    +11.0 ps
``cfg_out_*``        680 ps, minimum  984.615 - 345 + 40 = 679.6 ps  +50.7 ps     +31.0 ps
                     -40 ps
``rst_n``            345 ps           the packet inputs' budget      +411.9 ps    +20.3 ps
``inst_id``          345 ps           the packet inputs' budget      +391.0 ps    +14.3 ps
``scan_*`` in func   394 ps           the pilot bus budget           +233.4 ps    +15.7 ps
``scan_*`` in shift  2,000 ps         40% of 5.0 ns, the tester's    +2,599.0 ps  +15.7 ps
===================  ===============  =============================  ===========  ========

The specification gives budgets for the pilot bus, the side bus and the
packet stream. The east outputs must be valid early enough for the next
instance's 345 ps input budget with its clock up to 40 ps early, and hold
for 40 ps in case it is late, so the output delays are 680 ps and -40 ps
(integration notes, section Packet timing at the boundary). The reset and
the straps each land on one pin register and take the packet inputs' 35%.
The scan ports take the pilot bus budget in operation and the tester's 40%
in shift. In operation ``scan_en`` holds ``scan_out`` low, so only
``scan_in`` is timed there. The worst hold slack of the block, +9.7 ps at
FF, is at a pilot input (``pilot_i[24]`` into
``g_lane[2].u_lane.pin_i[4]``).

Packet stages across the width
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A packet word passes three registers on its way from the west pins to the
east pins, so each of the four hops has one cycle and spans about half the
die or less. Stage 1 registers the west pins, stage 2 in the centre holds
the read multiplexer, and stage 3 drives the east pins. The table gives
the worst slack at the inputs of each stage's registers (D pins) and at the
east pins, with the path's start.

========================  ==================================  ========================================  ========
Hop                       Budget                              Setup, SS                                 Hold, FF
========================  ==================================  ========================================  ========
``cfg_in_*`` to stage 1   984.615 - 345 - 30 = 609.6 ps for   +401.7 ps, from ``cfg_in_data[26]``       +11.0 ps
                          the port buffer, wire and setup
stage 1 to stage 2        984.615 - 30 = 954.6 ps across the  +130.5 ps, from ``u_cfg.reg_addr[3]``     +45.6 ps
                          west half, with the header decode   through the read multiplexer,
                          and the read multiplexer            +140.1 ps from ``u_cfg.stage1_start``
stage 2 to stage 3        954.6 ps across the east half       +427.8 ps, from the reset pipeline        +27.3 ps
                                                              (``u_rst.rst_n_stage2``)
stage 3 to ``cfg_out_*``  984.615 - 680 - 30 = 274.6 ps for   +50.7 ps, from ``u_cfg.cfg_out_data[4]``  +31.0 ps
                          clock to output, wire and the port
                          buffer
========================  ==================================  ========================================  ========

The output hop is the tightest, because the east outputs carry the 40 ps
neighbour window on top of the specification's budget. The testbench
measured a pass-through of three cycles, twelve across four instances
(release run).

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

The 150 GBd grade
-----------------

The 150 GBd grade is the block of release 1.2 (the released RTL with the
alarm ECO) at a faster clock, for carriers of 150 GBd. It is a new layout
from synthesis with the same outline, pins, SRAM row, grid and interface,
so that a chip can swap it in for release 1.2 (integration notes, section
The 150 GBd grade). Its files are in ``fast/`` and its build in
``build/fast`` (run record of the 150 GBd grade).

Clock
~~~~~

The lanes take four pilots a cycle. A carrier of 150 GBd carries one pilot
in 64 symbols on each of two polarizations, so it delivers
150 GBd / 64 x 2 = 4.6875 G pilots a second, and four a cycle need
4.6875 / 4 = 1.171875 GHz, a period of 853.333 ps at SS (0.63 V, 100 C).
The period loses 131.3 ps against release 1.2's 984.615 ps. Scan shift
stays at 200 MHz.

Budgets
~~~~~~~

The port budgets stay those of release 1.2 in time, so that a chip that
met them at 984.615 ps meets them at 853.333 ps. Each is then a larger
share of the shorter period, and the block's side of each input path is
shorter. The east outputs follow the period by release 1.2's rule.

=======================  ==========================  ============================
Item                     Budget                      Share of 853.333 ps
=======================  ==========================  ============================
period, ``func``         853.333 ps                  
setup, hold uncertainty  30 ps, 8 ps                 as before
on-chip variation        5% early and late           as before; 10% on the SRAMs
``pilot_*``              394 ps                      46.2% (40% before)
``nef_*``                443 ps                      51.9% (45% before)
``cfg_in_*``, ``rst_n``  345 ps                      40.4% (35% before)
``cfg_out_*``            548.333 ps, minimum -40 ps  853.333 - 345 + 40
``scan_*`` in ``func``   394 ps (345 ps in layout)   the pilot bus budget
``scan_*`` in shift      2,000 ps at 5.0 ns          as before
=======================  ==========================  ============================

The layout's constraints give the scan ports 345 ps rather than 394 ps.
The path from ``scan_en`` through a scan-out gate to ``scan_out`` runs from
port to port, and at 394 ps in and out it had 35.3 ps for two gates and
missed by 56.2 ps at placement. The operating constraints hold it
constant and shift times it at 200 MHz, so only the layout's copy changes.

First placement
~~~~~~~~~~~~~~~

The unchanged alarm RTL was synthesized at 853.333 ps and placed in the
grade's configuration, with the don't-use cells kept out from the
floorplan step on. Setup slack by unit at SS, with ideal clocks and
placement parasitics, in the functional mode (``make fast-unit-slack``):

==============  ========  ===========================================
Unit            Worst ps  Predicted from release 1.2 (review, G4)
==============  ========  ===========================================
lanes 0 to 3    +12.1 to  -103 (the tangential-error product)
                +35.3
estimator       +15.9     -94
banks 0 to 3    +88.7 to  -70 (bank 1), -58 (bank 3), -12 (bank 2)
                +117.9
history SRAMs   +151.6    -18
packet port     +92.4     stage 1 to stage 2 at 823.3 of 824.1 ps (G3)
channels        +109.2
==============  ========  ===========================================

The predictions took the release's slack per unit less the 131.3 ps that
the period loses. Synthesis at the shorter period built faster logic
instead, for 385 more cells and 48.4 um2 more in its own count, and every
unit met the period at placement, against the goal of -43 ps (5% of the
period) before the clock tree. The worst path is lane 0's tangential-error
product, as in release 1.2.

Changes
~~~~~~~

No RTL change has a failing path to start from, so the grade's RTL is the
alarm ECO's, and ``fast/rtl/`` holds no patch. The changes are the flow's:

==================================  ================================================  ==========================
Change                              Reason                                            Area
==================================  ================================================  ==========================
synthesis against 853.333 ps        the grade's period                                +48.4 um2, +385 cells in
                                                                                      synthesis's count
don't-use cells from the floorplan  a new layout keeps the size-barred cells out      none measured apart
step on                             (``FLOORPLAN_DONT_USE`` = 1)
scan-out gates behind the           shift constraints that time every register in     none
``scan_en`` port buffer             OpenSTA, as the alarm ECO's
scan ports at 345 ps in layout      the port-to-port scan-out path (above)            none
repair stage on the routed          hold at FF of +5.2 ps on the router's extracted   +58.7 um2, 742 hold
database, 10 ps margins             timing before it                                  buffers
==================================  ================================================  ==========================

The routed grade holds 33,281 cells of 5,822.7 um2 against release 1.2's
32,117 cells of 5,724.3 um2, and places at 53.9% of the core (release 1.2:
53.3%), inside the floorplan check's band of 52 +/- 2%.

Release figures
~~~~~~~~~~~~~~~

From the release run of release 2.0 (run record of release 2.0), which
rebuilt the grade from a clean checkout:

=============================================  ============================  ==============================
Figure                                         150 GBd grade                 Release 1.2, for comparison
=============================================  ============================  ==============================
setup slack, SS / TT / FF, ``func``            +32.7 / +150.2 / +201.9 ps    +27.9 / +127.6 / +170.2 ps
setup slack, SS, shift                         +2.52 ns                      +2.53 ns
hold slack, SS / TT / FF                       +30.3 / +19.8 / +11.8 ps      +30.7 / +19.7 / +8.7 ps
east outputs, setup SS / hold FF               +46.9 / +33.0 ps              \
clock insertion, SS, every sink                211.4 to 240.4 ps             225.1 to 242.8 ps
clock skew, same                               29.0 ps                       17.6 ps
SLVT share                                     7.5%                          5.5%
cells, synthesized / routed                    28,094 / 33,281               27,709 / 32,117
cell area, routed                              5,822.7 um2                   5,724.3 um2
power, TT                                      53.4 mW                       46.1 mW
IR drop, VDD / VSS, worst alignment            1.62% / 1.55%                 1.40% / 1.33%
=============================================  ============================  ==============================

The worst setup path at SS runs from ``g_lane[3].u_lane.s1_q_ll[0]`` to
``s2_p[19]``, the lane's power product, and the worst hold at FF is a scan
link into ``u_est.res_value[23]``. The power rises with the clock, and the
IR drop with it, at the alignments that gave each rail its largest drop on
this grid.

Tape-out base
~~~~~~~~~~~~~

Release 2.1 makes the grade a base for metal-only changes. Its chains are
ordered after the clock tree, its routed repair keeps a setup margin, and
it carries spare cells in the base layers. Nothing at its boundary changes.
The figures below are of its working build (run record of the tape-out
base), which the release run of release 2.1 rebuilt byte for byte (run
record of release 2.1).

Hold buffers
^^^^^^^^^^^^

The hold buffers of release 2.0 and of the working build of release 2.1,
counted by the pin that each finally drives (``make fast-hold-report``; run
record of the tape-out base):

====================  ===========  ======================
Pin driven            Release 2.0  Release 2.1 (working)
====================  ===========  ======================
SI of a scan flop     1,881        165
D of a flip-flop      201          181
SRAM input            261          275
output port           35           33
another hold buffer   420          460
logic into SRAM or D  24           28
total                 2,822        1,142
====================  ===========  ======================

Scan order
^^^^^^^^^^

The chains are stitched after global placement, in eight strips from west
to east, as before. After the clock tree is built and before the hold
repair, ``scan_reorder.tcl`` (``SCAN_REORDER`` = 1) orders each chain
again inside its own strip: the flip-flops of one clock leaf buffer stay
together, nearest first, and the leaves follow one another from the latest
mean clock arrival at FF to the earliest, so that a link between two leaves
never captures later than it launches. Each chain keeps its first and last
flip-flop, next to the scan ports and their delay buffers, and its length.
Only SI pins move to another net, and no cell moves.

Hold margin
^^^^^^^^^^^

The placement estimate of hold slack at FF is unbiased against extracted
wires but reads up to 23.8 ps optimistic at single endpoints, so the
pre-route margin stays 10 ps. The routed repair keeps 10 ps of hold on
extracted wires, and its hold fixes now keep its setup margin, 25 ps, which
is the goal at SS (release 2.0's +32.7 ps less 10) with the router's
extraction's few ps of error on top.

Spare cells
^^^^^^^^^^^

A group serves one small change: two scan flip-flops (SDFHx1), two NAND2,
two NOR2, two inverters, one AOI22, one OAI22 and one XOR2, all x1, with
one tie-high and one tie-low cell, in RVT. It is 6.372 um long in one row
and covers 1.720 um2. A change of up to 8 register bits and 40 gates in one
unit needs four groups within about 20 um, so every 30 x 30 um window of
the standard-cell area must hold four groups. On a square grid of pitch p,
any window of 30 um holds two grid lines in each direction when
2p plus the groups' offsets stays under 30 um. A group stays within a tap
cell's width (0.108 um) and half a row of its point, and moves inward only
at the end of a row segment, so p = 14.4 um.

``spare_cells.tcl`` (``SPARE_CELLS`` = 1, ``SPARE_PITCH`` = 14.4) puts a
point every 14.4 um from half a pitch inside the core's lower left corner,
78 points in all. A group takes the row segment nearest its point and
places cell after cell from it, past any tap in the way; the rows are
already cut at the SRAMs and their 2 um halos, and a point whose group does
not fit within a quarter pitch is dropped (19 points under the SRAMs and
at the east edge). The groups are fixed before global placement.

=========================  ====================================
Figure                     Release 2.1 (working build)
=========================  ====================================
groups                     59 of 78 grid points
cells                      767 (118 flip-flops, 531 gates, 118 ties)
area                       101.5 um2, 0.63% of the core
least groups in a window   4 (30 x 30 um, 14,973 windows)
=========================  ====================================

Every gate input is tied to its group's tie-high or tie-low net and every
gate output is open; the gates and ties carry the do-not-touch flag. The
flip-flops take ``scan_en`` on SE and lie in the chains (SI and QN), with D
tied low, so that shift passes through them; they are clocked from
ungated leaves of the tree.

Utilization
^^^^^^^^^^^

The specification's starting utilization is the synthesized netlist, its
flip-flops counted as the SDFHx1 that replace them, with its SRAMs in the
floorplan's core. The floorplan check judges it within 0.5 points of 52% on
the floorplan stage's layout, and reports the placed figure beside it with
and without the spares. It judged the placed figure against 52 +/- 2%
before; that band would leave no room for spares on the grade, and the
placed layout's routability is judged by the global route's overflow and
the router's violations instead.

=========================  ==============  ====================
Netlist                    Cells and       Starting
                           SRAMs           utilization
=========================  ==============  ====================
release 1.2                8,370.0 um2     52.09%
alarm ECO at 984.615 ps    8,416.9 um2     52.38%
150 GBd grade              8,465.4 um2     52.68% (listed miss)
=========================  ==============  ====================

The grade's netlist misses the band by 0.18 points: it keeps the released
outline, and synthesis at 853.333 ps adds 48.5 um2 to the alarm ECO's
netlist. The miss is listed in ``signoff/pending``.

Broadcast writes
~~~~~~~~~~~~~~~~

Release 2.2 adds broadcast writes to the grade (interface specification,
section Broadcast writes) as a change in metal alone on the routed grade of
release 2.1. No cell is added, removed, moved or resized. Its files are in
``broadcast/`` and its build in ``build/broadcast`` (run record of the
broadcast change).

Function
^^^^^^^^

The packet unit gains the register BROADCAST at 0x07 with ``accept`` at bit
31, reset 1, and reads the metal revision 1 in ID bits 31:28. A header with
``id`` = 15 and ``op`` = 1 is taken as a write to the instance's own ID while
accept is 1. In the RTL (a patch applied after the alarm's patch):

- ``answer = answer_own | answer_broadcast``, where ``answer_broadcast`` is
  the header with ``id`` = 15, ``op`` = 1 and accept 1;
- ``write_broadcast`` (a data word written to 0x07) loads accept from bit 31;
- the read multiplexer returns accept at bit 31 of 0x07 and 1 at bit 28 of 0x05.

Read-back sits at bits 31 and 28 because only the status, mask, memory and
alarm words use those bits, while bits 1 and 16 also carry every FACTOR and
OSNR word on the packet unit's tightest read path (design review, finding
B2).

Method
^^^^^^

The change is written into the routed database by a netlist edit on the
spares (``broadcast/eco_netlist.tcl``). Every existing cone stays. The new
terms are built from spare gates and ORed in at the D pins that change, and
they read existing nets of the start netlist where these already hold a
needed term. Those nets were found by simulating the start netlist's logic
with random register states and comparing each net with the term. The
script holds each to the cell type that drives it, and the proof of the
routed netlist against the patched RTL covers their function.

====================  ========================================  ==============
Existing net (role)   Function                                  Driver
====================  ========================================  ==============
header_write_n        not (header and op = 1)                   OR4
start_n               not (not rst and header)                  INV
count_high_zero       count bits 7:4 zero                       AND4
count_low_zero        count bits 3:0 zero                       AND4
address_high_n        not (address bits 7:4 zero)               INV
read_n                not (not rst and do_read)                 INV
address_low7          address bits 4:0 equal 7                  AND3
write_n               not do_write                              OR2
read_id_n             not (not rst and do_read and address 5)   OR4
run                   not rst                                   INV
====================  ========================================  ==============

The stage 1 data registers give ``id`` bits 31:28 inverted at their QN
pins, and the BROADCAST flip-flop gives accept inverted at its QN pin. With
``take`` the broadcast term (not rst, header, ``op`` = 1, ``id`` = 15 and
accept), the edit makes:

========================  ===============================================  ============================
Register D                New value                                        Gates
========================  ===============================================  ============================
stage 2 bit 27            old D or take                                    INV, NAND2 (and the term)
write_active              old D or (take and count not zero)               NAND2, INV, AOI22, INV
stage 2 bit 28            old D or (not rst, do_read, address 5)           INV, NAND2
stage 2 bit 31            old D or (not rst, do_read, address 7, accept)   NOR2, NAND2, INV, OAI22
BROADCAST.accept          rst or (write to 0x07 ? bit 31 : accept)         NOR2, NAND2, INV, AOI22,
                                                                           INV, NAND2
========================  ===============================================  ============================

The term ``take`` itself takes four NOR2 and two NAND2. In all, the change
uses 24 gates and one flip-flop:

==========  ====  ==============  ===========
Cell        Used  In the 59       Left
                  groups
==========  ====  ==============  ===========
SDFHx1      1     118             117
NAND2x1     8     118             110
NOR2x1      6     118             112
INVx1       7     118             111
AOI22x1     2     59              57
OAI22x1     1     59              58
XOR2x1      0     59              59
==========  ====  ==============  ===========

Each gate takes the free spare of its type nearest to the register or gate
that it joins, in the order of the script's table: six groups serve, 18, 19
and 31 beside the address and write state registers, 30 beside the stage 1
data registers, and 20 and 33 beside stage 2, at 2.2 to 12.7 um (spare use
table in the run record). The BROADCAST flip-flop is spare_18_flop1, 7.8 um
from the address register. It keeps its clock leaf, SE on ``scan_en`` and
its place in its chain, and its QN now also feeds the new gates. The edit
clears the do-not-touch flag of each spare and tie net that it changes, lists
them in its log and sets the flag again.

The 53 nets whose pins changed (18 existing nets that gain a load or lose a
D pin, 24 new nets, the scan link that the flip-flop's QN drives and ten tie
nets) lose their wires and are routed again on M2 to M6 in a session in which
every other net is a special net with its own shapes, so the router routes
around them and cannot move them. Their wires are then set into the edited
DEF (``broadcast/eco_route.tcl``, ``broadcast/def_splice.py``). Every other
net and section of the DEF is the start layout's, character for character.
The change holds shapes on M1 to M6 and V1 to V5, so it costs those eleven
masks. M7 to M9, the grid and the base layers are the start layout's.

Timing
^^^^^^

Each old D path gains two gates (an inverter on the old D net and the OR
gate), which cost 57 to 100 ps of setup at SS on the extracted wires. Before the change, every endpoint that it
reaches had at least 181.6 ps of setup slack at SS and every net that gains
a load at least 90.3 ps, so no bit had to move. After it, the worst of these
reads 75.7 ps of setup at SS and 33.7 ps of hold at FF (run record of the
broadcast change, with the table).

Second spin: power recovery
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 is the next base-layer spin of the grade. Its RTL holds the
broadcast writes of release 2.2, and it gates the clocks that do no work.
Function is release 2.2's exactly, cycle for cycle, with ID bits 31:28 reading
revision 1, and the outline, pins, SRAM row, power grid, M7 tracks and port
budgets are release 1.2's, so the spin drops in for release 2.2. It is a new
layout from synthesis in ``build/low_power`` under the grade's flow and
settings (spares, scan order after the clock tree and the routed repair
included). Its files are in ``low_power/`` and its sign-off configuration is
``osnr_monitor_fast_low_power``, the grade's limits with a goal of at most
36.5 mW at TT on the workload (run record of the power recovery).

Sources
^^^^^^^

The sources are the frozen RTL with the alarm patch, the broadcast patch and
the power patch (``low_power/01-rtl-power.patch``), in that order. The bench
is release 2.2's, with no test changed. Every new gate is an
``osnr_clock_gate`` whose test enable is ``scan_en``, so shift clocks every
flip-flop. Capture runs with ``scan_en`` at 0 and follows the functional
enables, as behind the channel gates, so faults in a gated register's D cone
are caught only by patterns that also open its gate (design review, P4).

Where the power goes
^^^^^^^^^^^^^^^^^^^^

Sign-off gives release 2.2 53.53 mW at TT on the workload at 853.3 ps. Of
it, 20.79 mW are the specification's SRAM figures, which sign-off adds as
constants, and 32.74 mW are the cells' own. The SRAM models take 16.40 mW of
these, 15.76 mW of it at clock edges whatever their chip enable, and the
flip-flops on the free clock 7.05 mW with 2.30 mW in their leaf buffers.
The registers on the free clock were ranked by their power and by the share
of the workload's cycles in which they change (``make power-table``), and
that list decided what is gated.

Gated groups
^^^^^^^^^^^^

An exact enable is the OR of every condition under which the register's
always block assigns it, clears and resets included, so that the gated
register holds exactly when the ungated one would. An assertion beside each
group checks that the ungated next state equals the register whenever the
gate is off. The estimator's stages have no valid signal of their own, and
each reads its inputs at one step of a channel, so each stage is gated on
the step at which its input becomes final (a validity enable), with an
assertion at each read that the register equals an ungated copy kept for
simulation only. The result registers take an exact enable that contains
``res_we``, so ``res_we`` falls one edge after the last result of a pass
(design review, P2).

==========================================  ===========  =====  ==============================================  ========
Registers                                   Flip-flops   Gates  Enable                                          Kind
==========================================  ===========  =====  ==============================================  ========
SRAM clocks, four history and the state     5 macros     5      the wrapper's ``ram_ce`` (includes not rst)     exact
``t_prev[k]``, each lane                    480          40     ``!framed || (s1_valid && s1_pos == k)``        exact
bank ``mask_line``                          160          4      reset, or any stage differing from its input    exact
bank ``pending``                            40           4      reset, not enabled, block close or write        exact
bank ``mask_held``                          40           4      strobe, or a held bit whose mask is cleared     exact
bank slot and base registers, ``est_ok``    129          4      reset or block close                            exact
channel ``side_select``                     40           1      reset, ``nef_valid`` or any bit set             exact
configuration registers and counts          151          6      reset or the register's write or count          exact
indirect read state and ``mem_data``        82           3      reset, address write, grant or capture          exact
estimator moments, state, operands, means   196          8      the step that loads them, with reset            exact
estimator ``written``                       40           1      reset, not enabled, mask or the state write     exact
divider ``remainder`` and ``quotient``      49           2      divider load or step                            exact
``res_we``, ``res_ch``, ``res_value``       31           1      reset, not enabled, result step or res_we       exact
estimator stages, rows to product           632          25     the step at which the stage's input is final    validity
==========================================  ===========  =====  ==============================================  ========

The gates hold 2,070 flip-flops and the five SRAMs, each gate at most 40
flip-flops. The lane pipeline, the bank's adder stage and ``old_sum``, which
change in 40 to 50% of cycles, and the packet stages, which carry the
pass-through, stay on the free clock.

Size
^^^^

The enable multiplexers that the gates replace give area back. By class of
cell, the synthesized netlists compare as follows:

======================  ===========  ===========
Cells                   Release 2.2  Release 3.0
======================  ===========  ===========
flip-flops              8,642        8,642
clock gates             160          268
inverters               4,867        4,172
AND-OR, OR-AND          7,229        6,749
AND, OR, NAND, NOR      4,527        4,284
XOR, XNOR               565          614
full adders, majority   2,077        1,914
other                   14           14
all                     28,081       26,657
======================  ===========  ===========

The starting utilization is 52.09% (8,370.1 of 16,068.3 um2), within the
specification's 52% and 0.5 points, where the grade read 52.68%.

Clock tree
^^^^^^^^^^

Each SRAM wrapper puts its gate in front of the macro's clock pin, so the
SRAM clock pins sit one cell deeper. The tree builder gives each SRAM gate
a leaf tree of one or two buffers, as it does behind the channel gates, and
balances the gates against the free flip-flops. A gate checks its enable at
its own clock pin, which arrives 53 to 102 ps before the registers behind
it. Every new enable path has positive setup slack at SS against that edge
on the clock tree stage (``make low-power-enable-slack``), the worst being
the gate of lane 3's history SRAM at +99.2 ps, from the estimator's channel
register.

Power before and after
^^^^^^^^^^^^^^^^^^^^^^

The SRAM gates open in about 1% of cycles for the history SRAMs and about 6%
for the state SRAM (four accesses per channel, design review P3), which is
expected to save about 15.5 mW. That saving rests on the SRAM model's clock
power, which a compiled SRAM that gates its own clock on its enable would
mostly not spend, so it is an estimate and is given apart from the logic's.
A gated flip-flop still draws about 0.2 µW and each gate about 0.5 µW, so
gating 1,000 flip-flops that hold saves about 1.8 mW.

Sign-off's figures at TT on the workload, release 2.2's from its release
run and the spin's from the run of its working build that the release run
rebuilt (run record of the power recovery, with the tables by class and
unit):

=================================  ===========  ===========
Figure (mW)                        Release 2.2  Release 3.0
=================================  ===========  ===========
power                              53.53        34.99
SRAM constants                     20.79        20.79
SRAM models (estimate)             16.40        0.93
clock                              3.81         3.31
sequential                         8.40         5.87
combinational                      4.13         4.09
=================================  ===========  ===========

The SRAM gates give 15.47 mW, as estimated, and the logic 3.07 mW, of
which the flip-flops give 2.53 mW. The clock tree gives only 0.49 mW,
because balancing 108 more gates against the free flip-flops took the
tree's own buffers from 84 to 322 while the leaf buffers of free
flip-flops fell from 2.30 to 1.06 mW.

