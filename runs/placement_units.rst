Placement by unit
=================

The release layout was read back unit by unit: that of commit 2cb5486,
whose layout is byte for byte that of release 1.0 and of commit ce96fcb.
``make placement-units`` measured the placed DEF (``3_place.def``) and the
routed DEF (``6_final.def``), and ``make picture`` drew
``doc/images/placed.png`` from the placed DEF. Timing figures are sign-off's
own, from the release 1.0 run (``make signoff`` on commit 6290aa8, same
layout). Slack is setup at SS and hold at FF, and clock arrival is at SS,
all in the functional mode.

Units
-----

Registers, clock gates and SRAMs keep the hierarchy in their names
(``g_lane[l].u_lane``, ``g_lane[l].u_acc``, ``g_lane[l].u_hist``,
``u_est``, ``u_state``, ``u_chan``, ``u_cfg``, ``u_rst``). The other 19,946
cells of the placed layout carry names from synthesis or repair, so
``flow/scripts/units.tcl`` gives each of them the unit of the cells that it
drives (19,400 cells) and the rest the unit of most of their neighbours.
Clock, scan and supply pins and nets of more than 64 pins are left out. The
counts are 3 to 9% above the synthesis count by unit (lanes 6,492 against
6,294, banks 8,878 against 8,636, channel registers 2,899 against 2,705,
packet port 2,148 against 1,965), which has no repair buffers. The scan
ports and the ``scan_en`` buffer tree form a unit of their own (528 cells).
In the routed layout three buffers behind ``scan_in[0]`` that drive only
scan pins get no unit.

.. figure:: ../doc/images/placed.png
   :width: 520

   The placed layout by unit, drawn by ``flow/scripts/picture.tcl``.

==========  ===============================  ==============================================
Label       Colour                           Unit
==========  ===============================  ==============================================
L0 to L3    green, yellow, cyan, magenta     lanes 0 to 3 with their pin registers
B0 to B3    red, blue, orange, dark green    accumulator banks 0 to 3
H0 to H3    pink                             history SRAMs and their port arbiters
E, S        purple                           estimator, state SRAM and its arbiter
C           teal                             channel registers
P1 to P3    lime                             packet port, labels at the stage 1, 2 and 3 registers
clk         none                             the clock pin
\           cyan lines                       the clock trunk's route, labelled with its length
\           grey                             reset, scan ports and the ``scan_en`` tree
==========  ===============================  ==============================================

The clock trunk is not in the placed layout, because ``clock_trunk.tcl``
adds it at the start of the clock tree stage, with its four buffers at
(3.2, 2.2), (3.2, 46.4), (48.0, 46.4) and (92.9, 46.4) um. The picture draws
its route by the same rule as two cyan lines, from the clock pin north to
the die's centre line (44.28 um) and east to the tap at the die centre
(89.71 um).

Where the units landed
----------------------

Positions are cell centres in um from the south-west corner. The box holds
90% of a unit's cells along each axis. The intended area of a lane and its
bank is its column, one of four equal columns of 45.36 um over whose middle
half ``pins.tcl`` spreads the lane's pilot pins. That of the estimator and
the channel registers is the centre half of the core.

==========  =====  =========  ============================  ===========================  ============  =======
Unit        Cells  Registers  Bounding box                  90% box                      Centroid      In area
==========  =====  =========  ============================  ===========================  ============  =======
lane 0      1,631        374  10.6..88.7 x 2.4..48.1        13.4..33.5 x 20.7..40.1      25.1, 29.8    100%
lane 1      1,617        374  35.3..78.1 x 2.2..34.0        39.2..63.5 x 3.6..16.9       52.2, 10.2    68%
lane 2      1,628        374  111.4..145.5 x 2.2..35.9      117.6..141.5 x 3.9..18.8     128.6, 11.2   86%
lane 3      1,616        374  140.7..173.1 x 4.9..47.8      151.5..169.3 x 18.5..39.6    159.2, 28.6   100%
bank 0      2,244      1,062  10.2..96.1 x 32.9..79.4       16.2..78.1 x 39.8..74.9      34.1, 55.4    88%
bank 1      2,206      1,055  35.3..97.4 x 14.6..46.2       38.6..71.3 x 19.3..43.3      53.4, 31.8    67%
bank 2      2,201      1,055  75.7..151.5 x 10.5..51.3      97.5..147.6 x 17.4..45.2     132.1, 33.0   59%
bank 3      2,227      1,055  77.4..176.6 x 29.2..79.9      91.7..171.7 x 38.5..76.0     152.1, 55.5   89%
estimator   7,326        977  39.0..150.2 x 5.7..87.8       64.7..118.4 x 37.7..82.8     88.0, 62.5    100%
channels    2,899      1,736  64.8..121.2 x 2.2..48.3       73.9..115.1 x 4.7..41.4      93.5, 21.2    100%
packet      2,148        298  33.2..179.6 x 2.2..56.7       70.7..149.3 x 11.5..53.1     101.1, 34.1   \
==========  =====  =========  ============================  ===========================  ============  =======

The bounding boxes reach far because repair buffers on long nets take the
unit of their loads. Distances are Manhattan, from a register to the pin
that feeds it or that it drives, and from a unit's cells to the mean of an
SRAM's signal pins (the SRAM pins face the state SRAM, at 69.1 um height).

===============================  ==========  ====  ====
Registers                        To          Mean  Most
===============================  ==========  ====  ====
lane 0 pin registers (22)        own pins    28.4  39.5
lane 1 pin registers (22)        own pins    22.2  36.3
lane 2 pin registers (22)        own pins    16.3  32.1
lane 3 pin registers (22)        own pins    25.3  38.4
packet stage 1 (35)              west pins   71.4  76.9
packet stage 2 (35)              die centre  49.4  83.3
packet stage 3 (35)              east pins   26.2  56.8
===============================  ==========  ====  ====

==========  ==========  ===============  ===========
Unit        SRAM        From centroid    Median cell
==========  ==========  ===============  ===========
bank 0      H0          28.9             26.2
bank 1      H1          43.9             46.0
bank 2      H2          42.5             46.6
bank 3      H3          28.3             26.5
estimator   state       30.0             34.8
estimator   H0          75.7             78.0
estimator   H1          34.5             36.8
estimator   H2          44.2             55.0
estimator   H3          85.4             96.2
==========  ==========  ===============  ===========

Against the plan, the SRAM row is as the macro script places it, and the
history SRAMs do not sit over their lanes' columns: H1 (43.3 to 60.1 um) and
H2 (125.7 to 142.4 um) straddle the column edges at 47.5 and 138.2 um, and
their pins face the state SRAM. Banks 0 and 3 fill the gaps between H0 and
H1 and between H2 and H3, 28 um from their SRAM pins, and draw lanes 0 and 3
about 20 um north of their pins. The estimator wraps around the state SRAM
and fills the row area from H1 to H2, so banks 1 and 2 sit below the SRAM
row, 42 to 44 um from their SRAM pins, and spill out of their columns, with
lanes 1 and 2 under them at the south edge. The channel registers lie in the
centre below the estimator. The packet stages are shifted east: stage 1 at x
64.0 to 71.8 um instead of the west edge, stage 2 at x 103.5 to 149.9 um,
east of the centre, and stage 3 at x 129.5 to 178.1 um, most of it near the
east edge. The placer pulls them towards the rest of the packet port, whose
decoder and register file lie in the centre (centroid 101.1, 34.1 um), and
nothing in the floorplan holds them.

Empty areas
-----------

The DEF has no blockage, region or group. The only keep-outs are the 2 um
row cuts around the SRAMs (``MACRO_ROWS_HALO_X`` and ``_Y``), and rows and
rails run through all three areas below.

The south-west corner (2.2 to 26 um by 2.2 to 18 um, 378 um2) has 0.3% of
its area in cells: the 16 port buffers of lane 0's first pilot pins, the
port buffer of ``rst_n`` and 59 tap and row-end cells. Its pins are ``clk``
and ``rst_n`` (x = 3.2 and 4.1 um) and lane 0's pilot pins from 13.5 um on. The clock pin has
no cell before the clock tree stage, which puts the trunk's first buffer
there. Lane 0 itself sits at 20.7 to 40.1 um height, drawn towards bank 0.

The south-east corner (152 to 183.6 um by 2.2 to 18 um, 501 um2) has 2.6%:
22 port buffers and 39 cells of lane 3, 48 cells of the scan ports (port
buffers, delay buffers and output gates, which the stitching script places
at the pins) and 89 tap and row-end cells. Its pins are lane 3's last pilot
pins (up to 172.2 um) and the 17 scan pins (173.5 to 182.6 um), which feed
only the chains. Lane 3 sits at 18.5 to 39.6 um height, drawn towards bank 3.

The hole under the state SRAM holds 55.5 um2 without a cell, within x 88.0
to 100.0 um and y 50.0 to 60.5 um, 8.6 um below the SRAM and 3.6 um above
the die centre, where the clock tree stage later puts the trunk's last
buffer. Around it (84 to 102 um by 48 to 63 um) 45.6% of the area is in
cells, 659 of them the estimator's and 122 the packet port's. It is the seam
where the estimator, stretched from the state SRAM towards H1 and H2, meets
the packet port's logic and, further south, the channel registers. The
core is 53.3% used against a placement density of 62%, so the placer leaves
such gaps where no net pulls.

Cost
----

==========  =========  =========  ============  ==================  =======
Unit        Setup, SS  Hold, FF   Hold buffers  Clock at SS         Spread
==========  =========  =========  ============  ==================  =======
lane 0      +37.6      +11.2      71            221.2 to 226.5      5.2
lane 1      +31.9      +12.3      81            220.1 to 227.0      6.9
lane 2      +28.2      +9.7       78            220.3 to 230.0      9.7
lane 3      +28.3      +11.9      66            220.3 to 228.0      7.7
bank 0      +188.8     +10.2      149           218.5 to 230.5      12.0
bank 1      +61.4      +10.1      344           219.4 to 229.0      9.6
bank 2      +119.7     +10.8      232           219.5 to 229.7      10.2
bank 3      +73.6      +9.9       160           218.3 to 229.9      11.6
H0 to H3    +113.5     +13.9      96 to 118     \                   \
estimator   +37.0      +10.0      48            218.8 to 230.2      11.4
state SRAM  +237.5     +27.9      36            \                   \
channels    +162.8     +10.3      294           221.0 to 234.0      13.0
stage 1     +401.7     +11.0      \             220.5 to 224.0      3.5
stage 2     +130.5     +11.4      \             220.7 to 227.7      7.0
stage 3     +427.8     +10.9      \             220.6 to 225.6      5.0
packet      \          \          194           \                   \
==========  =========  =========  ============  ==================  =======

Slack (ps) is the worst at the unit's registers or SRAM pins, clock arrival
(ps) is sign-off's at every register of the unit, and hold buffers are
counted in the routed layout by the unit of the cells that they drive. The
cfg_out ports have +50.7 ps of setup and +31.0 ps of hold.

No unit's position costs slack, hold buffers or clock spread.

- Setup. Each unit's worst path is local. Bank 1's (``old_sum[60]`` to
  ``sum_high[71]``, +61.4 ps) has its 18 cells within 3 by 8 um, and the
  same path in bank 0 has +301.5 ps, so the spread between banks comes from
  the cells chosen, not from distance. The west inputs keep +401.7 ps. At
  the east outputs the worst port (``cfg_out_data[4]``, +50.7 ps) has its
  register 8 um from the east edge, and two hold buffers take 76 ps of its
  path. The stage 3 registers 45 to 57 um from the edge have +57 to +68 ps.
- Hold buffers. Of the 2,197 in the routed layout, 1,300 end at scan
  inputs (QN to SI), 469 in front of the SRAMs and their arbiters, 354
  behind input ports, 61 at output ports and 13 elsewhere. The lanes' pin
  registers take 66, 65, 47 and 63 (2.1 to 3.0 a bit), with no trend
  against their mean distance of 16 to 28 um from the pins: lane 2, the
  nearest, takes the fewest. The 35 west packet inputs, 71 um from their
  pins, take 33 (0.9 a bit), because their long wire gives the hold delay.
  The worst hold at FF (``pilot_i[24]`` into lane 2's ``pin_i[4]``,
  +9.7 ps) has two of them and ends near the repair margin of 10 ps. The
  history SRAMs take 96 to 118 each, as many for the near banks 0 and 3
  (96 and 118) as for the far banks 1 and 2 (115 and 104).
- Clock spread. The units spread 3.5 to 13.0 ps, the whole tree 15.7 ps
  (218.3 to 234.0 ps). The units far from the south-west entry arrive no
  later: stage 3 at the east edge at 221.9 ps on average, bank 3 at 224.5 ps,
  stage 1 at 223.2 ps.

The floorplan is therefore left as it is. If the plan's stage positions are
wanted, placement regions for the stage registers (35 each) at the west
edge, in the centre and at the east edge, each with its registers as a
group, would hold them there. The west input path would lose most of its
71 um of wire, the cfg_in bits would then need hold buffers as the pilot
bits do (2 to 3 a bit), and the stage 1 to stage 2 wire would grow from
about 60 to about 90 um, against +140.1 ps on the worst of those paths
today. Note that the integration notes (section Packet timing at the
boundary) describe the cfg_in registers as at the west edge, which the
release layout does not bear out, although its boundary timing is met.

Not checked
-----------

The scan link hold buffers gather in bank 1 (331 of 1,035 links), the
channel registers (324 of 1,654) and bank 2 (172 of 1,035). On those links
the capture clock arrives 0.6 to 2.6 ps after the launch clock on average at
FF, and most join two registers of one unit, so neither clock spread nor
unit crossings explain them. Their cause was not traced. The unit of a cell
without a hierarchical name is inferred from its loads. The cell positions
along single paths, bank 0's +301.5 ps and the 76 ps of the output hold
buffers were read in OpenSTA from the routed DEF with the release run's SS
parasitics, which gave sign-off's slack on the path compared (bank 1,
+61.4 ps). The scan link figures join the routed netlist with sign-off's
clock arrival at FF in a trace outside ``make placement-units``. The
layout was not changed or rebuilt.
