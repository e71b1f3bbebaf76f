Interface
=========

The OSNR monitor has one clock, a synchronous reset, two input buses on the
south edge, a packet stream that enters on the west edge and leaves on the east
edge, static ID straps and scan ports. Everything below is seen at the ports
and is enough to verify the block from outside. ``C`` is the number of
channels (``osnr_pkg::CHANNELS``, 40 as built) and ``L = C / 4`` the channels per lane.

Ports
-----

========================  ====  =====  =========================================================
Port                      Dir   Width  Function
========================  ====  =====  =========================================================
``clk``                   in    1      the only clock, rising edge
``rst_n``                 in    1      synchronous reset, active low
``pilot_valid``           in    1      the four lanes carry a pilot in this cycle
``pilot_block_start``     in    1      block-start strobe, read only with ``pilot_valid``
``pilot_i``               in    40     in-phase sample of lane l at bits 10l+9:10l, two's complement
``pilot_q``               in    40     quadrature sample of lane l at bits 10l+9:10l
``pilot_ref``             in    8      QPSK reference of lane l at bits 2l+1:2l
``nef_valid``             in    1      side-bus word valid
``nef_channel``           in    6      channel whose enhancement factor is updated
``nef_value``             in    16     enhancement factor F, U2.14
``inst_id``               in    4      strapped instance ID, static
``cfg_in_data``           in    32     packet word from the west neighbour
``cfg_in_valid``          in    1      packet word valid
``cfg_in_start``          in    1      first word (header) of a packet
``cfg_in_end``            in    1      last word of a packet
``cfg_out_data``          out   32     packet word to the east neighbour
``cfg_out_valid``         out   1      as ``cfg_in_valid``
``cfg_out_start``         out   1      as ``cfg_in_start``
``cfg_out_end``           out   1      as ``cfg_in_end``
``scan_en``               in    1      scan shift enable, 0 in functional operation
``scan_in``               in    8      scan chain inputs
``scan_out``              out   8      scan chain outputs; 0 while ``scan_en`` is 0
========================  ====  =====  =========================================================

Every input is sampled at the rising edge of ``clk`` and every output changes
only after it. The RTL ties ``scan_out`` to 0. The chains are stitched in the
layout, and there each chain's last flip-flop reaches its ``scan_out`` pin
through an AND with ``scan_en``, so the pins stay 0 in functional operation
and carry the chains in shift. The straps ``inst_id`` must not change while ``rst_n`` is high.

Release 3.0, the grade's second spin, gates the clocks of its SRAMs and of
registers that hold in most cycles inside the block. Nothing at the ports
changes, and every port, register, packet and timing rule of this document
holds for it cycle for cycle as for release 2.2. In shift (``scan_en`` at
1) every gate is open, so each chain shifts as before.

Reset
-----

``rst_n`` is registered at the pin and passes through two more registers
before it reaches the units. Let edge 0 be the first rising edge at which
``rst_n`` is sampled high after being sampled low. Pilots, side-bus words and
packet words sampled at edges 1 and 2 are discarded. Those sampled at edge 3
and later are accepted. The reset takes hold two edges after ``rst_n`` is
first sampled low. Whatever the ports accepted before then is lost in the
reset, except history words already written.

From the third edge after ``rst_n`` is first sampled low, every
``cfg_out_*`` output is 0, and it stays 0 until the first accepted packet word
comes out three cycles after it was sampled. Packet words that were inside the stages when the reset was
asserted are lost. After reset no packet is open, so words up to the next
word with ``cfg_in_start`` are discarded (see Packets below).

In an array, the reset of one instance cuts a packet that passes through it.
Let R be the edge at which that instance first samples ``rst_n`` low. The
packet words that it sampled at edge R or earlier leave its ``cfg_out_*``
pins as usual, and those that it samples from edge R + 1 on are lost, so its
east neighbour sees the packet end after the last word sampled at R, with no
end word, followed by gaps. Each instance downstream takes that part as usual,
addressed or broadcast: its writes take effect and its reads are answered,
word by word, up to the cut. The packet then stays open there until the next
header abandons it, so no later word of it is applied, since the reset
instance discards the rest of the packet as words with no packet open.
Instances upstream of the reset one take the whole packet. In the reset
instance, writes of the cut packet that took effect before the reset are
undone by it.

A reset returns every register in the tables below to its reset value, clears
the per-channel record of which state words are written, and closes every
block, so the first strobe after reset only opens a block. The contents of
the history and state memories are not changed and are never used before they
are written again.

Pilot bus
---------

Lane l (0 to 3) carries channels l, l + 4, l + 8 and so on, one per valid
cycle in rotation. A valid cycle with ``pilot_block_start`` high carries the
first channel of the lane (channel l) and restarts the rotation, so the k-th
valid cycle after it (k = 0 for the strobe itself) carries channel
``4 (k mod L) + l``. Valid cycles are counted, invalid ones are not, so gaps
in ``pilot_valid`` are allowed anywhere. Pilots before the first strobe after
reset or after the enable is set are ignored.

``pilot_ref`` bit 2l selects sI and bit 2l + 1 selects sQ, with 0 meaning +1
and 1 meaning -1. A block runs from one strobe to the next. It is complete when
it holds exactly 256 pilots of every channel, that is ``256 L`` valid cycles
from its opening strobe (included) to its closing strobe (excluded), and was
opened by a strobe while the block was enabled. Only complete blocks are
stored and estimated. The block is no-backpressure: four pilots can arrive in
every cycle.

Side bus
--------

A side-bus word sampled with ``nef_valid`` high writes ``nef_value`` into
``FACTOR[nef_channel]`` one cycle later. A channel number of ``C`` or more is
ignored.

Packets
-------

Packet words are 32 bits, with valid, start and end. A packet is the valid
words from a word with start (the header) to the next word with end. A word
with both start and end is a packet of one header word. Cycles with valid low
are gaps, and may come anywhere, inside a packet too.

Every valid word that is forwarded appears on ``cfg_out_*`` exactly three
cycles after it is sampled on ``cfg_in_*`` (sampled at edge n, it is sampled
by the east neighbour at edge n + 3), with the same start and end flags. Gaps
are kept, so the output stream is the input stream delayed by three cycles,
apart from the changes listed here. The pass-through is three cycles in every
instance and in functional operation (``scan_en`` at 0), whatever the
registers hold.

Header word:

=======  ==========  ============================================================
Bits     Field       Meaning
=======  ==========  ============================================================
31:28    id          target instance, or 15 for a broadcast write
27       answered    set by the instance that answers
26:24    op          1 write, 2 read, any other value is not answered
23:16    count       number of data words that the operation covers
15:8     (reserved)  passed unchanged
7:0      address     first register address
=======  ==========  ============================================================

An instance answers a packet whose ``id`` equals ``inst_id`` and whose ``op``
is 1 or 2. It sets ``answered`` in the header and leaves every other header
bit as it came. Data word k (k = 0 for the word after the header) covers
register ``(address + k) mod 256`` while k is less than ``count``:

- a write stores the data word into that register and forwards the word unchanged;
- a read replaces the data word with the register's value, read as described below.

Data words beyond ``count`` are forwarded unchanged and do nothing. A packet
that ends before ``count`` data words ends the operation there. A packet for
another ID, or with another ``op``, is forwarded unchanged.

Broadcast writes
~~~~~~~~~~~~~~~~

Broadcast writes exist from release 2.2 on, in the 150 GBd grade's metal-only
change and in the grade's second spin of release 3.0, whose RTL holds them. A header with ``id`` = 15 and ``op`` = 1 is taken by every instance
whose BROADCAST.accept is 1, exactly as a write to its own ID: it sets
``answered``, and each data word within ``count`` writes its register and is
forwarded unchanged. An instance whose accept is 0 forwards the packet
unchanged and writes nothing, so ``answered`` leaves the array set if at
least one instance took the write. A header with ``id`` = 15 and any other
``op`` (a read among them) passes every instance unchanged and unanswered.
An instance decides with the accept bit that it holds just before the edge
at which the header enters stage 2, so a write to BROADCAST earlier in the
stream, even in the word just before the header, applies to that header.

The straps 0 to 14 name instances. An instance strapped to 15 takes every
read and write with ``id`` = 15 as addressed to it, whatever its accept bit,
so it answers reads with ``id`` = 15 and takes broadcast writes even with
accept 0. An array that uses broadcast writes must therefore not strap 15.

In an array, instance p (0 for the west end) samples a word three cycles
after instance p - 1. A broadcast data word sampled at the pins of instance 0
at edge n therefore takes effect in instance p at edge n + 3p + 1, one cycle
after it is sampled there, as for an addressed write.

Layouts before release 2.2 treat ``id`` = 15 as an ordinary ID, leave address
0x07 unmapped and read 0 in ID bits 31:28.

A write takes effect at the edge at which its data word enters stage 2 (one
cycle after it is sampled at the pins). A read returns the value that the
register held just before the edge at which its data word enters stage 2. So a
read that follows a write to the same register in the stream, even in the next
cycle, returns the new value.

Malformed streams are handled as follows.

=======================================  =================================================================
Case                                     Outcome
=======================================  =================================================================
start inside an open packet              the open packet is abandoned at that word, and the new one starts
valid word with no packet open           discarded: its output slot three cycles later is a gap
                                         (this covers words after a reset until the next start)
word with end and no packet open         discarded like any word with no packet open
count larger than the packet             the operation stops at the end word
address + k beyond 255                   wraps to 0
unmapped or read-only register written   the write is ignored
unmapped register read                   returns 0
=======================================  =================================================================

Back-to-back packets (an end word followed at once by a start word) need no
gap. A gap on ``cfg_out_*`` is all zeros: data, start and end are 0 with
valid. On ``cfg_in_*``, start, end and data are ignored while valid is low.

Registers
---------

All registers are read in place from flip-flops. Register addresses are those
of the header's address field.

===========  ===============  ====  ====================================  =========================
Address      Name             Acc.  Fields                                Reset
===========  ===============  ====  ====================================  =========================
0x00         CTRL             RW    [0] enable                            0
0x01         BANDWIDTH        RW    [15:0] K, U4.12                       0x1000 (1.0)
0x02         MASK0            RW    [31:0] channel enables 31:0           ones for every channel
0x03         MASK1            RW    [C-33:0] channel enables C-1:32       ones for every channel
0x04         STATUS           RO    [15:0] complete blocks,               0
                                    [30:16] dropped blocks, [31] busy
0x05         ID               RO    [3:0] inst_id, [15:8] C,              straps, C, 1
                                    [31:28] metal revision
0x06         THRESHOLD        RW    [23:0] alarm threshold, U12.12        0
0x07         BROADCAST        RW    [31] accept                           0x80000000 (accept 1)
0x08         MEM_ADDR         RW    [7:0] word, [10:8] memory,            0
                                    [31] ready (read only)
0x09         MEM_DATA0        RO    [31:0] bits 31:0 of the word          0
0x0A         MEM_DATA1        RO    [31:0] bits 63:32 of the word         0
0x0C         ALARM0           W1C   [31:0] alarms of channels 31:0        0
0x0D         ALARM1           W1C   [C-33:0] alarms of channels C-1:32    0
0x40 + ch    FACTOR[ch]       RW    [15:0] F of channel ch, U2.14         0x4000 (1.0)
0x80 + ch    OSNR[ch]         RO    [23:0] OSNR of channel ch, U12.12     0
===========  ===============  ====  ====================================  =========================

Bits not listed read 0 and are ignored on write. MASK and ALARM bits of
channels that do not exist read 0.

CTRL.enable
  While it is 0 the lanes ignore pilots, every open block is closed without
  being counted, pending history writes are dropped, the estimator stops, and
  the record of written state words is cleared. OSNR results keep their values.
  The first strobe after it is set only opens a block. A pilot sampled at the
  edge at which the write takes effect or at one of the three edges after it,
  a window of four cycles, is taken either way, which is free; earlier pilots
  are taken with the old value and later ones with the new. Clearing it stops
  the estimator: no result is written after the edge that follows the write
  taking effect, and busy reads 0 from that edge. A write of the value that
  CTRL.enable or a MASK bit already holds changes nothing.

MASK0, MASK1
  While a channel's bit is 0 its record of written state is cleared, so its
  next estimate loads the state afresh. A channel's block is
  estimated only if its bit was 1 from the opening strobe to the closing
  strobe. The same four-cycle window applies. A bit cleared after the closing
  strobe does not stop that block's estimate of the channel, and the record
  is still cleared.

ID
  The metal revision is 0 in every layout before release 2.2 and 1 from
  release 2.2 on, so a master can tell whether an instance takes broadcast
  writes. Release 3.0 reads 1, as release 2.2 does, since its function is
  release 2.2's.

BROADCAST
  While accept is 1 the instance takes broadcast writes (see Packets). A
  reset sets it. It is written by an addressed write like any register, and
  by a broadcast write while it is 1, so a broadcast write of 0 to BROADCAST
  turns it off in every accepting instance. CTRL.enable does not change it.

STATUS
  Complete blocks counts blocks that were stored, dropped blocks counts blocks
  that a strobe closed incomplete. Both saturate. A block that the enable
  closes is in neither count. A count changes within eight cycles of the
  strobe that closes the block being sampled. Busy is 1 from the start of a
  pass until the estimator has passed channel C - 1. It steps over each
  channel that it does not estimate in one cycle, so busy falls at the edge
  of the last result, or up to C - 2 cycles later when the channels above
  that result's channel are masked, and a pass that estimates no channel
  shows busy for C cycles. A complete block whose history writes
  are still pending when the enable is cleared stays counted, and the writes
  that had not been made are dropped.

MEM_ADDR, MEM_DATA0, MEM_DATA1
  A write to MEM_ADDR clears ready and requests one read of the chosen
  memory: 0 to 3 the history memory of lane 0 to 3, 4 to 7 the state memory
  (word bits 6:0). Bits 10:0 read back as written. When the memory grants the read, both data registers are
  loaded and ready is set. A write to MEM_ADDR while a read is pending replaces
  it. Block-end writes and the estimator come first at each memory, and a
  request waits at most ``L + 4`` cycles for its grant. With the request and
  capture registers that makes ``L + 7`` cycles, so a packet whose data word
  reads the data registers 20 cycles or more after the write to MEM_ADDR
  takes effect finds ready set at every C in range. A MEM_ADDR write that
  meets a grant already in flight drops that grant, so only the newest
  request loads the data registers. A read of a word that the block-end writes or the estimator write
  in the same period returns either the old or the new word, and which is free.

FACTOR[ch]
  Written by packets and by the side bus. A side-bus word and a packet data
  word that are sampled at the pins at the same edge and name the same
  channel store the side-bus value. The estimator reads FACTOR[ch] and
  BANDWIDTH when it reaches channel ch in its pass. A factor or K written
  during a pass is used for that block if the estimator has not reached the
  channel yet, which is free, so a test changes factors and K only between
  passes.

OSNR[ch]
  Written by the estimator once per complete block for each enabled channel.
  A packet read whose data word enters stage 2 at the edge at which the
  estimator writes the register returns the old value.

THRESHOLD
  The level below which a result raises its channel's alarm, in the format of
  OSNR[ch]. Each result is compared with the value that THRESHOLD held just
  before the edge at which the estimator writes it, so a THRESHOLD write that
  takes effect at that edge applies from the next result on. A threshold of 0
  raises no alarm.

ALARM0, ALARM1
  One bit per channel flags a result below THRESHOLD, so that a degraded
  channel is found without reading every OSNR register. Bit ch is set at the
  edge at which the estimator writes OSNR[ch] with a value strictly below
  THRESHOLD. It stays set until a packet writes 1 to it (write one to clear),
  and writing 0 leaves it as it is. When a set and a clear of the same bit take
  effect at the same edge, the bit ends set, so no alarm is lost. CTRL.enable
  and MASK leave the alarms as they are, and a reset clears them.

Memories seen through MEM_ADDR
------------------------------

History memory of lane l, word ``slot L + k`` holds the block moments of
channel ``4k + l`` for the block stored in that slot. Slots count complete
blocks from 0 after reset, modulo ``floor(256 / L)``.

=======  =================================================
Bits     Content
=======  =================================================
19:0     Σc, two's complement
41:20    floor(Σp / 64), unsigned
63:42    floor(Σu / 256), two's complement
=======  =================================================

State memory word ``2 ch`` holds the smoothed signal of channel ch (24 bits,
zero-extended) and word ``2 ch + 1`` its smoothed linear noise (26 bits,
sign-extended), both with four fraction bits. doc/plan.rst gives the
arithmetic. Words that have not been written since the memory was powered
hold unknown values.

Timing of results
-----------------

A complete block's history words are written in the first valid cycle for each
channel after its closing strobe, or later when a further early strobe
intervenes. The estimator starts 16 cycles after the last of these writes and
finishes within ``16 + 56 C`` cycles of it. At C = 40 every OSNR register of a
block is updated no later than 2,266 cycles after the closing strobe, when the
pilots run without gaps. STATUS.busy is 1 during the pass.
