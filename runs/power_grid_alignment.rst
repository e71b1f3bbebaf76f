Power grid under the bump array
===============================

The four instances of the block abut at a pitch of 185.76 µm under one bump
array whose bumps of each rail are 50 µm apart, VDD and VSS columns
alternating 25 µm apart in x (integration notes, section Supply). Each
instance therefore sees the array at a different offset in x (0, 35.76,
21.52 and 7.28 µm modulo 50), and the array's own position on the chip is
free in x and y. The drop must meet the specification's 2% per rail at the
worst alignment. The earlier sign-off runs fed the grid from one alignment,
the array centred on the die, and gave 1.63%. One other alignment had already
given 2.56% on VSS at the east history SRAM (second full run of the first
sign-off record).

Every figure below is from sign-off's ``ir`` check alone (``--only ir``, two
threads), on the routed layout, with the feed points written by
``flow/scripts/bump_sources.tcl`` for the alignment named. The first grid is
the layout of commit a8e42e2, the second that of commit 2ec7c0f.

Where the drop peaks
--------------------

The four history SRAMs and the state SRAM draw 32.3 mW of the block's
45.9 mW (first sign-off record) from the row along the north edge, between
48.72 and 90.72 µm in y. The history SRAMs at either end sit against the die
edges, centred 10.52 µm and 175.24 µm from the west edge. A bump pad reaches
the M9 straps within 8 µm of its centre, so a column whose pad lies just past
the last strap of its net feeds nothing, and the rail is left with three
columns 50 µm apart. The end SRAM on that side is then 35 to 41 µm from the
nearest column of the rail, and its current crosses the die on M8. In y, the
M9 straps end at 90.73 µm, so a bump row centred just above 98.73 µm lands
on nothing, the next row down lies at the SRAMs' south edge near 48.8 µm, and
the SRAM row is fed from one side only. The worst alignment was therefore
expected with the rows at 48.8 µm modulo 50 and, for each rail and each end,
the column just past that end's last strap.

Alignments tried
----------------

Columns are given as the x of one bump of each rail, and rows as the y of
one bump, both modulo 50 µm. The strap positions of the two grids differ, so
the alignments that put a column just past the last strap were found for
each grid.

=========  ======  ======  =====  ===================================================
Run        VDD x   VSS x   y      Why
=========  ======  ======  =====  ===================================================
centred    5.5     30.5    21.44  the array of the earlier sign-off runs
x1         10.0    35.0    48.8   first grid: east VSS column just past the last VSS
                                  strap, rows below the SRAMs
x1, row    10.0    35.0    21.44  x1 with the centred rows, for the effect of y
x2         31.9    6.9     48.8   meant as the west VSS case of the first grid; the
                                  VSS strap at 4.16 µm lies within reach, so VSS
                                  kept four columns
x3         40.4    15.4    48.8   first grid: east VDD column just past the last
                                  VDD strap
x4         1.5     26.5    48.8   first grid: west VDD column just past the first
                                  VDD strap
a          37.7    12.7    48.8   second grid: east VDD column just past the last
                                  VDD strap
b          48.8    23.8    48.8   second grid: west VDD column just past the first
                                  VDD strap
b, row     48.8    23.8    21.44  b with the centred rows
c          15.4    40.4    48.8   second grid: east VSS column just past the last
                                  VSS strap
d          21.1    46.1    48.8   second grid: west VSS column just past the first
                                  VSS strap
mid        43.3    18.3    48.8   second grid: VDD columns in the middle of the
                                  three-column range, for comparison with a and b
=========  ======  ======  =====  ===================================================

Cause and fix
-------------

On the first grid the worst runs gave 27.9 mV (3.99%) on VDD and 27.4 mV
(3.91%) on VSS, both at an end history SRAM. The instance voltages showed
two parts. Cells beside the far SRAM were about 20 mV down, with the drop
rising steadily with the distance from the nearest column, which is the
lateral path on M8 and M9. The SRAM itself was a further 7 mV down, which is
its own path from the M4 pins over three 0.12 µm M5 straps per net. M8 and
M9 were 1.6 µm wide at a pitch of 10.8 µm, and M8 lay over every other M6
pair, so half of the M6 straps reached M8 only through M5.

The second grid changes three things in ``flow/scripts/pdn.tcl``:

- The M6 straps alternate VDD and VSS every 2.7 µm instead of standing in
  pairs, and M8 (1.7 µm) lies over every M6 strap of its net, so that every
  M6 strap has a via stack to M8 at every M9 column. The M6 tracks taken by
  the grid are unchanged.
- M8 and M9 are 1.7 µm wide at a pitch of 5.4 µm, VDD and VSS alternating,
  which keeps the 1 µm spacing of wide metal and stays below the kit's
  2 µm width limit. This doubles their conductance per micron, and each bump
  pad lands on two or three straps of its net instead of one or two.
- Over each SRAM, and 0.5 µm around it, the grid has its own M5 straps,
  0.504 µm wide every 2.7 µm for each net, joined to the SRAM's M4 pins and
  to every M6 strap that crosses them. The standard-cell M5 straps end at
  that boundary.

M7 still carries supply metal only as landing pads of the stacks. Routing,
grid, electrical and slack checks of sign-off passed on the new layout (run
``layout_g2`` below), with no router violation.

Results
-------

=========  ===============  ===============  ===============  ===============
Run        First VDD        First VSS        Second VDD       Second VSS
=========  ===============  ===============  ===============  ===============
centred    1.60% (11.2)     1.63% (11.4)     0.60% (4.2)      0.68% (4.8)
x1         2.50% (17.5)     3.91% (27.4)     0.98% (6.8)      1.17% (8.2)
x1, row    1.55% (10.9)     3.10% (21.7)     0.60% (4.2)      0.81% (5.7)
x2         2.93% (20.5)     2.72% (19.0)     1.15% (8.1)      1.02% (7.1)
x3         3.43% (24.0)     2.48% (17.4)     1.23% (8.6)      1.01% (7.1)
x4         3.99% (27.9)     2.48% (17.4)     1.00% (7.0)      1.07% (7.5)
a          2.76% (19.3)     2.58% (18.1)     1.35% (9.4)      1.00% (7.0)
b          3.19% (22.3)     2.57% (18.0)     1.40% (9.8)      1.07% (7.5)
b, row     2.49% (17.5)     1.73% (12.1)     1.18% (8.3)      0.55% (3.9)
c          2.73% (19.1)     3.01% (21.0)     0.99% (6.9)      1.27% (8.9)
d          2.49% (17.4)     3.59% (25.1)     0.99% (6.9)      1.34% (9.4)
mid        \                \                1.28% (9.0)      1.04% (7.3)
=========  ===============  ===============  ===============  ===============

Drops in mV in parentheses. The centred figures of the first grid are from
the fourth whole sign-off run. The mid run was not made on the first grid.

On the second grid the worst VDD drop is alignment b (1.40%, at the west
history SRAM) and the worst VSS drop is alignment d (1.34%, at the same
SRAM). Moving the rows to the centred position lowered the drop in both
grids, and the middle of the three-column range gave less than its ends, as
expected. The sign-off configuration feeds VDD at alignment b and VSS at
alignment d. No single array places both rails so, because the VSS columns
lie 25 µm east of the VDD columns, so the pair bounds each rail on its own.
``make bump-sources`` writes those feed points. With them, the whole
sign-off run of the final layout (commit ce96fcb, which adds a scan delay
buffer and was placed and routed afresh) gave 1.40% (9.77 mV) on VDD and
1.33% (9.32 mV) on VSS, both at the west history SRAM.

Layout figures of the second grid (``--only slack,electrical,clocks,routing,grid``,
run ``layout_g2``):

======================  ==============  ==============
Figure                  First grid      Second grid
======================  ==============  ==============
setup, SS               +31.4 ps        +29.5 ps
hold, FF                +9.5 ps         +5.4 ps
clock skew              18.3 ps         22.4 ps
clock latency, SS       223.1 ps        226.3 ps
router violations       0               0
======================  ==============  ==============

Not covered: bump pitches other than 50 µm, pads that reach fewer straps,
and alignments between those tried. The SRAMs' power is the Liberty's and the
specification's estimate, and the analysis is static.
