Clock spacing in the broadcast change's routing
===============================================

The clock tree of the 150 GBd grade carries non-default rules of double
spacing: 36 nm on M1 to M3, 48 nm on M4 and M5 and 64 nm on M6 for the
tree's nets, and 48 nm on M5 and 64 nm on M6 for the trunk. The routing
stage of release 2.2 holds every net other than the 53 changed ones as
special wires, which the router spaces from new wires by the LEF's rule
alone, so its report listed 44 pairs of new and clock shapes closer than the
clock's rule. This record measures what those wires cost the clock, explains
the move of the change's worst setup path, and adds an option to the stage
that keeps the clock's spacing. The figures come from the working build of
commit d92cf88.

Coupling and clock arrival
--------------------------

``make broadcast-clock-coupling`` (``broadcast/coupling.mk``) times the
grade's layout before the change and the change's layout, each with the SPEF
that its views extracted with the flow's RC rules, at SS and FF with the
grade's functional constraints (``broadcast/clock_coupling.tcl``). It writes
the late and early clock arrival at every register clock pin with the clock
nets above it, the port budgets' reference register and the side-bus path.
``broadcast/clock_coupling.py`` reads each clock net's coupling to the
changed nets and its total capacitance from the two SS SPEFs, and compares
the arrivals.

The 44 pairs lie on eight clock nets, on M2 (3), M3 (10), M4 (26) and M5 (5),
at 18 nm against 36 nm or 24 nm against 48 nm. The extraction couples 15
clock nets to the changed nets, only three of them among those eight,
because most of the coupling comes from new wires that keep the clock's
spacing but run beside a clock wire for some microns. One of the 15
(``clknet_leaf_148_clock_tap``) lost the 0.120 fF that it had to the old
wires:

============================  ===============  ===============  ====================
Clock net                     Coupling to the  Total before     Total change
                              changed nets     (fF)             (fF)
                              (fF)
============================  ===============  ===============  ====================
``clknet_0__09003_``          1.233            10.320           +0.729
``clknet_5_17__f_clock_tap``  1.094            5.676            +0.619
``clknet_0__09031_``          0.538            6.497            +0.251
``clknet_leaf_89_clock_tap``  0.493            6.240            +0.274
11 other nets                 1.927            38.573           +1.365
all 15                        5.285 (0.120     67.306           +3.238
                              before)
============================  ===============  ===============  ====================

The eight nets of the pairs gain 0.460 fF in all. Apart from the 15, another
80 clock nets (five of them from the pairs) move by -0.024 to +0.105 fF. The clock arrival changes at the 8,764 register
clock pins are:

==========================  =====  ===================  ===================
Sinks                       Count  SS late (ps),        FF early (ps),
                                   min / max / mean     min / max / mean
==========================  =====  ===================  ===================
below the 15 coupled nets   753    -0.032 / 0.913 /     -0.021 / 0.397 /
                                   0.416                0.178
all others                  8011   -0.004 / 0.112 /     0.001 / 0.052 /
                                   0.007                0.007
==========================  =====  ===================  ===================

The largest change is 0.913 ps, late at SS, among the 24 registers on
``clknet_0__09004_`` (at ``u_chan.g_chan[2].result[23]``). That net is
buffered from the clock gate output ``_09004_``, and both that net and the
gate's input net ``clknet_leaf_9_clock_tap`` belong to the pairs. The same
script on sign-off's parasitics of the release run of release 2.2 gives
0.957 ps at ``u_chan.g_chan[2].result[22]`` and 0.418 ps early at FF.

The side-bus path
-----------------

Sign-off's worst setup path at SS moved from the lanes' product (+25.3 ps)
to ``nef_channel[5]`` into ``u_chan.side_select[27]`` (+23.9 ps), which had
+26.0 ps before. Its cells, nets and capture clock are untouched:

==============================  =====================  =====================
From sign-off's report (ps)     Release 2.1            Release 2.2
==============================  =====================  =====================
reference register (launch)     ``u_est.quotient[6]``  ``g_lane[3].u_acc.``
                                                       ``g_chan[4].``
                                                       ``sum_low[12]``
reference clock arrival         233.6                  235.7
input arrival (+443)            676.6                  678.7
port to D                       281.3                  281.3
capture clock arrival           1045.3                 1045.3
slack                           +26.0                  +23.9
==============================  =====================  =====================

The side bus's input delay counts from the clock arrival at the register
nearest the mean arrival of all registers. The coupling raised that mean by
0.04 ps, mostly through the 753 sinks below the coupled nets, and another
register became the nearest one. On the views' parasitics, 24 registers lie
within 0.05 ps of the mean and their late arrivals spread from 235.5 to
237.4 ps, so a shift of a few hundredths of a picosecond moves the launch
edge by up to 2 ps either way. The views' parasitics give +21.9 to +21.4 ps
for the path, and both layouts extracted from their DEFs give +19.8 to
+21.9 ps, with another pair of registers. The coupling therefore explains
the move only through this choice, and the path itself lost no time.

Routing with the clock's spacing
--------------------------------

The router applies a net's non-default spacing only to wires that it treats
as routed, never to fixed or special ones. Widening the held clock shapes by
the rule's extra spacing as routing blockages, only within 2 um of the
changed nets' guides (2,052 blockages), gave 3,968 router violations, every
one between a blockage and a held wire, 1,993 of them shorts with the clock
wires themselves. No blockage can sit at the LEF's spacing from the clock
wire and still fill the gap, since the extra spacing equals the LEF's.

With ``BROADCAST_CLOCK_SPACING = 1`` the stage keeps the 274 clock nets that
carry a rule as regular nets with their routed wires and holds every other
net as before. The router leaves nets that are already routed in place and
routes the changed nets at the rule's spacing from them. It exempts clock
wire at pins and on the trunk's wide rule, so the stage's own pair count
stays the check, and with the option it fails the session and the splice on
any pair. The run on release 2.2's edit, copied into a build folder of its
own (``make broadcast-route BROADCAST_CLOCK_SPACING=1
BROADCAST_BUILD=build/broadcast_spacing``):

::

    eco route: 53 changed nets, 0 listed nets not in the edited layout, 33864 held nets, 630794 held shapes
    eco route: 274 clock nets held as routed wires with their non-default rule
    eco route: 0 router violations
    eco route: 0 antenna violations
    eco route: 0 held nets changed, 0 changed nets without wire, 0 cells added
    eco route: 0 pairs of new and clock shapes closer than the clock's non-default spacing
    unlisted nets identical to the start DEF: 34173 of 34173
    outside NETS: identical to the start DEF
    wire added: 376.529 um
    layers with changed shapes: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6

Wire added grows from 375.085 to 376.529 um, and 16 of the 53 nets change
length by 0.05 to 1.0 um. Two runs at four threads gave the routed DEF
6cb691c1f2ffc25294592ff332b72a52. With the option at 0, the stage gave
release 2.2's routed DEF again (e93c5a58dfd502def75b83bcae54c9cf) with the
same report. ``def_splice.py --clock-spacing`` failed on release 2.2's session
with its 44 pairs, and the splice failed on a log without the pair count.

The grade's layout of release 2.1, release 2.2 and the spacing run were
each extracted from their DEFs with the flow's RC rules and timed as above:

===========================  ==============  =============  ===============
Against release 2.1          Coupling to     Largest sink   Largest sink
                             changed nets    change, SS     change, FF
                             (fF)            late (ps)      early (ps)
===========================  ==============  =============  ===============
release 2.2                  5.285           0.925          0.401
with the clock's spacing     4.025           0.757          0.410
===========================  ==============  =============  ===============

Decision
--------

No register clock pin moved by more than 1 ps (0.913 ps on the views'
parasitics, 0.957 ps on sign-off's), so release 2.2's DEF stays (final DEF
MD5 207ddeae84eee11b97680605a29144ba) and the option stays at 0. The 44
pairs remain listed as a weakness of release 2.2.

Not checked
-----------

- The final report, views and sign-off were not run on the spacing layout,
  and no full ``make broadcast`` was run after the change of the stage. The
  final DEF of release 2.2 is taken as unchanged from the equal routed DEF.
- The DEF-based extraction of the last table matches the views' total
  capacitances to 0.0001 fF but not their resistances, so its arrivals are
  compared only with each other.
- Sign-off's SPEF couples the changed nets to the clock nets by 0.472 fF
  only, while the clock nets' totals still move, so its coupling figures are
  not compared. Its arrival changes are given above.
