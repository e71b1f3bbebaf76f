Integration notes
=================

The chip carries four instances of ``osnr_monitor``, one per carrier, abutted
from west to east. Each instance's ``cfg_out_*`` pins on the east edge meet
the ``cfg_in_*`` pins of its east neighbour at the same offsets, so the packet
stream chains through the array with no routing between instances. The other
signal pins are on the south edge, and the supplies on M9.

Array
-----

==========================  ===========================================================
Item                        Rule
==========================  ===========================================================
order                       instance 0 at the west, packets flow west to east
``inst_id``                 strapped to a distinct value per instance
``cfg_in_*`` of instance 0  driven by the chip's configuration master
``cfg_out_*`` of the last   returned to the master, which sees answered packets there
orientation                 every instance in R0; the packet pins only line up unflipped
pilot and side buses        each instance's own carrier, south edge
clock                       the spine's end at the south-west corner of each instance
M7                          free for the chip's routes over the array; the block has
                            only the via landing pads of its power stacks there
M8, M9                      the block's supply straps; its supply pins are on M9
==========================  ===========================================================

Packet timing at the boundary
-----------------------------

Each instance registers ``cfg_in_*`` once and drives ``cfg_out_*`` from
registers. In the release layout the ``cfg_in_*`` registers lie 64 to
72 µm in from the west edge and most ``cfg_out_*`` registers near the east
edge (design plan, section As placed). The block's constraints count port delays
from the mean clock arrival at its registers. An east output is valid by
345 ps after the clock less the allowed clock-arrival difference, and a west
input is assumed valid 345 ps after the clock, as the specification's budget
says. For hold, an east output does not change before the allowed difference
after the clock, and a west input may change at the clock.

The allowed difference in mean clock arrival between two neighbours is 40 ps,
either way. The chip's clock spine must deliver the clock to neighbouring
instances within that window. The abutment timing script times four copies of
the signed-off views with the receiver 40 ps late for hold and 40 ps early for
setup. There is no place between abutted pins for a delay buffer, so this
window is the only margin the chip has at the boundary.

Reset
-----

``rst_n`` is synchronous. Each instance may be reset alone. After its reset an
instance discards packet words until the next header. A packet that the reset
of an instance cuts is still applied downstream up to the cut, word by word:
the instances east of it take every word that the reset instance sampled up
to the edge at which it first sampled ``rst_n`` low, and nothing after it
(interface specification, section Reset). A master that resets an instance
while a packet is in the array must therefore send that packet again, and
reads the array's ``cfg_out_*`` to find the cut, which lacks its end word.
Packets pass through an instance in three cycles once its
reset has ended, so the array's pass-through from instance 0 to the last
output is twelve cycles.

Supply
------

The block's VDD and VSS pins are its M9 straps, 1.7 µm wide, VDD and VSS
alternating every 2.7 µm across the die. The chip's bump map was not known
when the block was signed off, so the supply analysis assumes a bump array
with VDD and VSS columns alternating 25 µm apart in x, so that each rail's
bumps are 50 µm apart in x and in y. Each bump is a 16 µm pad that lands on
every M9 strap of its net whose centre lies within 8 µm of the bump centre.

The four abutted instances sit at a pitch of 185.76 µm, so under one array
each sees the bumps at a different offset (0, 35.76, 21.52 and 7.28 µm in x,
modulo 50 µm), and the array's own alignment to the chip is free. Every
alignment of the 50 µm array in x and y is therefore covered. Sign-off feeds
each rail at the alignment that gave its largest drop, where the rail has
three columns, the west history SRAM lies 36 to 38 µm from the nearest of
them, and the SRAM row is fed from one bump row at its south edge. The search for that alignment is
in the run record of the power grid under the bump array, and ``make
bump-sources`` writes the feed points into the sign-off configuration.

A bump pitch above 50 µm per rail, or pads that reach fewer straps, is not
covered, and the chip team should rerun the analysis with its own bump map.

Pins and edges
--------------

The packet pins are on M4, 24 nm wide, every 0.48 µm from 30.396 to
46.716 µm above the south-west corner. Each ``cfg_out_*`` pin reaches the
east edge at exactly the offset, layer and width of its ``cfg_in_*`` partner
on the west edge, so two copies placed side by side join each pair with no
wire between them. Apart from those pins, no shape of the block (wires,
vias, supply straps, other pins or cells) lies within half its layer's
minimum spacing of the west or east edge (9 nm on M1 to M3, 12 nm on M4 and
M5, 16 nm on M6 and M7, 20 nm on M8 and M9), so two copies keep every
spacing rule across their shared edge. The pin check (``make check-pins``)
holds the routed layout to both rules. Its report on the release build is
kept with the run records (pin report).

.. figure:: images/boundary.png
   :width: 420

   The shared edge of two abutted copies (black line), drawn from the
   streamed GDS by ``flow/scripts/boundary_picture.py``: the west copy's
   ``cfg_out_*`` wires on M2 arrive from the left and its pins meet the east
   copy's ``cfg_in_*`` pins, whose wires continue on M3 to M5.

Every signal pin of the routed layout follows. Offsets are measured from
the south-west corner along the pin's edge, to the pin's centre.

.. include:: pin_table.rst

Views
-----

The hand-off views are those of the alarm ECO's layout, which ``make
eco-views`` writes into ``build/eco/views`` with the same scripts and
files as ``make views`` writes for the released layout into
``build/views``. Each Liberty model and SPEF is written in a session of its
own, with only its corner's libraries loaded. The ECO keeps the outline,
the pins and their order, so the LEF and the pin table below hold for both.

.. list-table::
   :header-rows: 1
   :widths: 22 10 34 34

   * - File
     - Corner or mode
     - Contains
     - Leaves out
   * - ``osnr_monitor.gds``
     - none
     - the streamed layout, standard cells merged in
     - the SRAMs' contents (the kit's SRAM macros have no layout, so their
       cells are empty); metal fill
   * - ``osnr_monitor.lef``
     - none
     - the abstract: outline 185.76 x 92.88 µm, class BLOCK, signal pins on
       M4 and M5, VDD and VSS pins on the M9 straps, obstructions over M1 to
       M6, M8 and M9 and over the M7 via landing pads only
     - antenna figures; M7 outside the landing pads is free for the chip
   * - ``osnr_monitor.v``
     - none
     - the routed netlist with scan, clock tree and repair buffers
     - tap, fill and decap cells, and supply connections
   * - ``osnr_monitor_SS.spef``, ``_TT``, ``_FF``
     - SS, TT, FF
     - parasitics of every signal net, extracted from the routed layout with
       the platform's extraction rules
     - supply nets; the rules have one corner, so the three files hold the
       same resistance and capacitance
   * - ``osnr_monitor_SS.lib``, ``_TT``, ``_FF``
     - SS, TT, FF, functional
     - one cell ``osnr_monitor`` in the library ``osnr_monitor_SS`` (and so
       on): setup and hold of each input and clock to output of each output
       against ``clk``, the clock's minimum period, pulse width and tree
       delay, pin capacitances and transition limits
     - arcs of ``scan_en`` and ``scan_out``, which the functional mode holds
       constant; derates, power and leakage; its area is the cells' area,
       not the outline's
   * - ``osnr_monitor_shift_SS.lib``, ``_TT``, ``_FF``
     - SS, TT, FF, scan shift
     - one cell ``osnr_monitor`` in the library ``osnr_monitor_shift_SS``
       (and so on), with the same pins and figures as the functional model,
       written under the shift SDC, so ``scan_in`` and ``scan_en`` have setup
       and hold and ``scan_out`` has clock to output
     - as the functional model
   * - ``osnr_monitor_func.sdc``, ``_shift``
     - functional, scan shift
     - each mode's clock, uncertainties, port delays, input driving cells,
       output loads and the case analysis of ``scan_en`` as read on the routed
       layout at SS, written out as numbers; the ECO's shift SDC holds
       ``scan_en`` at the scan flip-flops' SE pins and the scan-out gates,
       not at the port
     - the chip's own clock latency and its derates

The Liberty models carry nominal delays. The views session removes every
timing derate before it writes them, because the chip applies its own
derates to each instance it times, and a derate inside the model would be
counted twice. They were written from the extracted SPEF of the same
session, read back onto the routed netlist, with the constraints of the
functional mode less their driving cells, whose delay would otherwise be
counted into every arc. Every port arc of the models agrees with
OpenSTA's timing of the extracted layout within 2.35 ps at SS, TT and FF.
The clock pin's pulse width is written without the clock tree's
reconvergence pessimism. Its high pulse is up to 13.1 ps more pessimistic
than OpenSTA reads it, because the models keep the larger of the scan
flip-flop's two conditional pulse width requirements, where OpenSTA reads
the last one in the library. More than 420 ps of pulse width slack remain
at every corner (run record of the Liberty models).

The GDS holds the SRAMs as empty cells by name, because the kit's SRAM
macros come as LEF and Liberty only, so their layout must be merged by the
chip. With the kit's Liberty, OpenSTA passes no rising edge through a clock
gate whose SE is held at 1, so shift constraints that hold ``scan_en`` at 1
on the block's port leave the flip-flops behind the gates untimed. The
released layout's shift SDC does so and leaves 4,841 registers untimed in
OpenSTA, because its scan-out gates take ``scan_en`` from the port and a
switching ``scan_en`` would meet them unbuffered. The ECO moves those gates
behind the port buffer, and its shift SDC holds ``scan_en`` at the scan
flip-flops' SE pins and the scan-out gates instead, so OpenSTA times every
endpoint in shift (run records of the scan shift constraints and of the
alarm ECO). A chip that times the block in shift must keep ``scan_en``
free at the block's port in the same way. The read-back of each view is in
the run records of the views and of the ECO's own checks.

The port delays of the constraints are counted from the mean clock arrival
at the block's registers, so the SDC names one register's clock pin as the
reference of each port delay, and it reads only with the block's own
routed netlist.

Models of the two modes
-----------------------

Both sets of models describe the same cell, ``osnr_monitor``, so that the
chip's netlist links to either without a change. A timing run must
therefore load the models of one mode only. The functional models serve the
chip's functional mode and the shift models its scan shift mode, each at
the corner of the run, and a run that times both modes at once must bind
each mode's scene to its own library set. The library names
(``osnr_monitor_SS`` against ``osnr_monitor_shift_SS``) tell them apart in
reports.

The shift models were written under the ECO's shift constraints, less the
ports' driving cells:

=========================  =====================================================
Item                       Value in shift
=========================  =====================================================
``clk``                    200 MHz (5,000 ps), uncertainty 30 ps setup and 8 ps
                           hold
``scan_en``                held at 1 on the SE pin of every scan flip-flop and on
                           the scan-out gates, and timed from its port into the
                           clock gates, so the port is not constant
``scan_in``, ``scan_out``  2,000 ps outside the block, the tester's 40% of the
                           period
other inputs and outputs   the functional budgets (pilot bus 394 ps, side bus
                           443 ps, packet and reset ports 345 ps)
=========================  =====================================================

In the shift models ``scan_en`` is an ordinary timed input. Its setup and
hold arcs end at the clock gates' SE pins, so the chip times its own
``scan_en`` distribution against them and should not set a case analysis on
the port, which would switch those checks off. The shift models' port arcs
agree with OpenSTA's timing of the extracted layout within 2.36 ps. Their
clock pin's high pulse width differs by 13.06 ps at SS and 5.51 ps at TT,
for the same reason as in the functional models (run record of the Liberty
models of scan shift).

The 150 GBd grade
-----------------

The 150 GBd grade runs the block of release 1.2 at 1.171875 GHz (853.333
ps at SS), for carriers of 150 GBd. It is a drop-in for the views of
release 1.2: a chip that holds four instances of release 1.2 takes the
grade by swapping the views and the clock, with no change to the array,
the floorplan or the routing over the block.

=========================  ===========================================================
Item                       The grade against release 1.2
=========================  ===========================================================
function and registers     the same RTL: the released block with the alarm ECO, the
                           interface cycle for cycle (pass-through of three cycles,
                           results within 16 + 56 C cycles of the block's last history
                           write, the status window of eight cycles, packet read
                           timing)
outline, pins, layers      the same: 185.76 x 92.88 µm, every pin at its offset, layer
                           and extent (the grade's own check compares each of its 208
                           pins with release 1.2's), the SRAM row and orientations, the
                           power grid, M7 free but for the landing pads; the abstract
                           LEF is byte for byte release 1.2's
clock                      1.171875 GHz, 853.333 ps at SS, uncertainty 30 ps setup and
                           8 ps hold, as before; scan shift at 200 MHz as before
input budgets              the same in time: pilot bus 394 ps, side bus 443 ps, packet,
                           reset and strap inputs 345 ps
east outputs               853.333 - 345 + 40 = 548.333 ps and -40 ps (680 ps and
                           -40 ps in release 1.2), by the same rule: the neighbour's
                           345 ps input budget and the 40 ps clock window
SRAM power                 scaled with the clock: 4.62 mW for each history SRAM and
                           2.31 mW for the state SRAM (4.0 and 2.0 mW before)
views                      ``make fast`` writes them into ``build/fast/views``, with the
                           same files, scripts and read-back as release 1.2's, scan
                           shift models included
=========================  ===========================================================

To swap the grade in, the chip replaces the netlist, SPEF, Liberty (both
modes), SDC and GDS of ``build/eco/views`` with those of ``build/fast/views``,
keeps the LEF, and clocks the array at 853.333 ps. The chip's side of each
input must meet the same budget in time as before, so an input path of the
chip's that met release 1.2's budget at 984.615 ps meets the grade's. The
east outputs are the one budget that follows the period. Between abutted
instances the budgets hold with the margins of the grade's abutment check
at 853.333 ps on its own views: setup +403.9 ps and hold +279.6 ps at SS,
+609.0 ps and +113.3 ps at FF, with the receiver's clock 40 ps early for
setup and 40 ps late for hold. The shift constraints and the rules for
``scan_en`` in shift are release 1.2's: the grade's scan-out gates, too, take
``scan_en`` behind its port buffer.

Spare cells and metal-only changes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 2.1 the grade carries 59 groups of spare cells in its base
layers, on a 14.4 µm grid over the standard-cell area, at least four in
every 30 x 30 µm window (plan, section Tape-out base). Each group
``spare_NN`` holds two scan flip-flops, two NAND2, two NOR2, two inverters,
one AOI22, one OAI22 and one XOR2, with a tie-high and a tie-low cell. A
change in the metal layers alone can connect them; the boundary, the pins
and the views' interface stay as they are. The spare flip-flops lie in the
scan chains, which hold 118 more flip-flops than in release 2.0 (1,094 and
1,095 a chain against 1,080 and 1,081), and the tester must shift chains
of that length. ``make fast-spares`` lists every spare with its place and nets.

The grade's second spin
~~~~~~~~~~~~~~~~~~~~~~~

Release 3.0 is a new base-layer spin of the grade with release 2.2's
function, broadcast writes included, and clock gates where the clock does
no work. It drops in for release 2.2 as the grade dropped in for release
1.2: the chip swaps the netlist, SPEF, Liberty (both modes), SDC and GDS of
``build/broadcast/views`` for those of ``build/low_power/views`` and keeps
everything else. Nothing changes at the ports. The outline, every pin, the
SRAM row, the power grid, the M7 tracks and the port budgets in time are
release 1.2's (the spin's own checks compare all 208 pins with release
1.2's and 2.2's, and its abstract LEF and pin table with release 2.2's),
and the ID register reads revision 1, as release 2.2 does.

The SRAM clocks are gated inside the block on each macro's chip enable, as
are 2,070 flip-flops that hold in most cycles. The chip sees this only in
the block's power, 35.0 mW at TT on the workload against 53.5 mW (run
record of the power recovery), and in its IR drop. In shift every gate is
open, and the chains hold 1,095 flip-flops each, as in release 2.1. Between
abutted instances the budgets hold with the margins of the spin's abutment
check at 853.333 ps on its own views: setup +404.8 ps and hold +293.8 ps at
SS, +607.5 ps and +116.0 ps at FF.
