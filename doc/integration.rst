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

Each instance registers ``cfg_in_*`` at the west edge and drives ``cfg_out_*``
from registers at the east edge. The block's constraints count port delays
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
instance discards packet words until the next header, so a packet that was
cut by the reset of an instance upstream is not applied by the instances
downstream of it. Packets pass through an instance in three cycles once its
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

Views
-----

The hand-off views are built by ``make views`` from the routed database: GDS,
abstract LEF, the netlist, SPEF, the SDC of each mode and Liberty models at
SS, TT and FF, each corner written in a session of its own. The Liberty views
are compared with timing of the extracted layout by the project's own script.
