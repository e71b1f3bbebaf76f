Broadcast writes, a metal-only change
=====================================

Release 2.2 adds broadcast writes to the 150 GBd grade as a change in metal
alone on the grade's routed layout of release 2.1 (routed DEF MD5
ad88e5fb62bc7f98844f04a89674c518). This record gives the slack read before
the change, the edit on the spares, the routing of the changed nets and the
checks on the result. The figures come from the working build of commit
6ee5ea1 (``make broadcast``, ``make broadcast-slack``, ``make
broadcast-equiv-final``); the release run of release 2.2 gives the final
ones (run record of release 2.2).

Slack before the change
-----------------------

``make broadcast-slack`` reads the worst setup slack at SS and hold slack at
FF of every endpoint that the change reaches and of every path through an
existing net that gains a load, on the start layout with its views'
extracted parasitics (``broadcast/slack_table.tcl``), and again on the
change's layout. The list of endpoints and nets is written by the edit
(``build/broadcast/db/1_edit.reach``). The BROADCAST flip-flop's D was tied
before, so it had no path.

==================================  ===========  =========  =========  =========  =========
Endpoint or net (role)              Term         SS setup   after      FF hold    after
                                                 before                before
==================================  ===========  =========  =========  =========  =========
stage 2 bit 27, D                                181.6      124.4      48.5       63.4
stage 2 bit 28, D                                230.8      153.6      52.0       69.0
stage 2 bit 31, D                                210.4      110.2      64.1       62.0
write_active, D                                  256.3      187.5      49.4       72.2
BROADCAST (spare_18_flop1), D                    tied       310.1      tied       51.7
scan_link_30522 (accept, QN)        accept       704.8      389.9      21.1       58.9
_10414_                             addr. high   103.5      90.7       93.1       93.1
_10464_                             addr. low 7  126.7      106.6      166.1      121.1
_18905_                             count high   421.3      330.3      91.6       100.0
_18906_                             count low    397.4      305.4      112.6      117.6
_01931_ (stage 1 bit 28, QN)        id           214.3      126.8      25.6       33.7
_01932_ (stage 1 bit 29, QN)        id           265.1      204.3      53.4       53.8
_01933_ (stage 1 bit 30, QN)        id           271.5      202.0      50.3       52.7
_01934_ (stage 1 bit 31, QN)        id, data     272.4      159.6      49.8       63.9
_29965_                             header, op   417.7      308.4      81.4       112.8
_10537_                             read ID      203.3      124.9      159.6      93.2
_10535_                             do_read      107.3      85.1       137.7      118.0
_09156_                             not rst      90.3       75.7       51.3       51.7
_29933_                             header       295.9      242.9      111.4      120.8
_09971_                             do_write     144.3      124.0      80.5       88.7
==================================  ===========  =========  =========  =========  =========

Slacks are in ps. The old D nets of the four registers are the endpoints'
rows. Each old D path gains an inverter and the OR gate, which cost 57 to
100 ps of setup at SS, against at least 181.6 ps before; the budget of the
added gates and wires, with 10 ps to spare, held at every endpoint and
every net, so no bit moved. Read-back at bits 1 and 16, which the first
plan had, would have sat on the packet unit's tightest path (+54.9 ps
routed in release 2.0, design review, finding B2).

Netlist edit on the spares
--------------------------

``broadcast/eco_netlist.tcl`` runs on the start database and writes the
edited DEF, the list of changed nets, the spare use table and the list
above. Each gate takes the free spare of its type nearest the cell named
in the script's table; the distance is between cell centres.

================  =====  ==============  =====  ==============================  ========
Gate              Type   Spare           Group  Nearest to                      Distance
================  =====  ==============  =====  ==============================  ========
broadcast_accept  DFF    spare_18_flop1  18     reg_addr[0]                     7.8 um
id_high           NOR2   spare_30_nor0   30     stage1_data[30]                 7.0 um
id_low            NOR2   spare_30_nor1   30     stage1_data[29]                 6.9 um
id_n              NAND2  spare_30_nand0  30     stage1_data[29]                 6.0 um
open_write        NOR2   spare_31_nor1   31     write_active                    6.1 um
id_accept         NOR2   spare_31_nor0   31     write_active                    6.3 um
take_n            NAND2  spare_31_nand1  31     write_active                    6.6 um
data27_n          INV    spare_33_inv0   33     stage2_data[27]                 3.5 um
data27            NAND2  spare_33_nand0  33     stage2_data[27]                 2.7 um
count             NAND2  spare_31_nand0  31     write_active                    6.8 um
take              INV    spare_31_inv1   31     write_active                    5.8 um
write_keep_n      AOI22  spare_31_aoi    31     write_active                    5.6 um
write             INV    spare_31_inv0   31     write_active                    5.9 um
data28_n          INV    spare_33_inv1   33     stage2_data[28]                 2.3 um
data28            NAND2  spare_33_nand1  33     stage2_data[28]                 2.2 um
read_low          NOR2   spare_18_nor1   18     reg_addr[0]                     6.9 um
read7_n           NAND2  spare_18_nand1  18     reg_addr[0]                     7.2 um
data31_n          INV    spare_20_inv0   20     stage2_data[31]                 12.2 um
data31            OAI22  spare_33_oai    33     stage2_data[31]                 2.8 um
write_low         NOR2   spare_18_nor0   18     reg_addr[0]                     7.1 um
write7_n          NAND2  spare_18_nand0  18     reg_addr[0]                     7.3 um
write7            INV    spare_18_inv1   18     reg_addr[0]                     6.8 um
accept_hold       AOI22  spare_18_aoi    18     reg_addr[0]                     6.7 um
accept_keep       INV    spare_18_inv0   18     reg_addr[0]                     6.8 um
accept            NAND2  spare_19_nand0  19     reg_addr[0]                     12.7 um
================  =====  ==============  =====  ==============================  ========

Every gate lies within 20 um of the register it serves. The spares in
reach, counted by type over the groups whose centre lies within 20 um of
each region's register, against those that the change used there (regions
overlap, so a group can count twice):

=====================  ===============================  =====================  ===================================
Region (register)      Groups within 20 um              In reach (each of      Used in those groups
                                                        NAND2, NOR2, INV;
                                                        AOI22, OAI22)
=====================  ===============================  =====================  ===================================
stage 1 (data bit 29)  16, 17, 29, 30, 41               10; 5                  1 NAND2, 2 NOR2
write state            18, 19, 30, 31, 32, 42           12; 6                  6 NAND2, 6 NOR2, 4 INV, 2 AOI22,
(write_active)                                                                 1 SDFHx1
stage 2 (data bit 28)  19, 20, 21, 32, 33, 34, 44       14; 7                  3 NAND2, 3 INV, 1 OAI22
=====================  ===============================  =====================  ===================================

Beside stage 2, group 33 gives five gates and group 20 an inverter, since
group 33's two inverters were taken. Spares left: 117 flip-flops, 110 NAND2, 112 NOR2,
111 INV, 57 AOI22, 58 OAI22 and 59 XOR2. The edit's log lists the 24 spare
cells and 10 tie nets whose do-not-touch flag it cleared and set again.

The existing nets that the new terms read were found by simulating the
start netlist's gates from the Liberty functions, with random register
states biased towards packet headers and low addresses, and comparing each
net with each term. A net that only matched on random states would have
failed the proof. The first proof of the edit found no relation between
the registers until the spare that holds accept was given the register's
name in the proof's copy (tool notes, section Metal-only change). Then
``make broadcast-equiv-final`` proved the routed netlist equal to the
patched RTL.

Routing of the changed nets
---------------------------

The 53 changed nets are 18 existing nets (those that gain a load and the
four old D nets), 24 new nets, the scan link that the BROADCAST
flip-flop's QN drives, and ten tie nets that lost pins.
``broadcast/eco_route.tcl`` reads the edited DEF, makes every other net a
special net with its own wires, routes the 53 on M2 to M6 with the flow's
route settings and writes a DEF, in 6 s at 4 threads;
``broadcast/def_splice.py`` sets their wiring into the edited DEF and
checks the rest against the start layout:

::

    eco route: 0 router violations
    eco route: 0 antenna violations
    eco route: 0 held nets changed, 0 changed nets without wire, 0 cells added
    eco route: 44 pairs of new and clock shapes closer than the clock's non-default spacing
    unlisted nets identical to the start DEF: 34173 of 34173
    outside NETS: identical to the start DEF
    wire added: 375.085 um
    layers with changed shapes: M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6

The changed nets' wire grew from 306.7 to 681.8 um. The longest new nets
are ``read7_n`` (45.2 um, from the address decode to stage 2 bit 31) and
``take_n`` (29.5 um, to stage 2 bit 27); the scan link grew from 2.2 to
50.4 um, since the flip-flop's QN now also reaches the gates beside stage
2. M1 and V1 hold new shapes where the router reaches spare pins. Two runs
from the same edit gave routed DEFs of the same MD5 (e93c5a58...), and the
final DEF of ``make broadcast`` is that DEF.

The router keeps the new wires at the LEF's spacing from the held clock
wires, which carry a non-default rule of double spacing; 44 pairs of new and
clock shapes on M3 to M5 sit closer than that rule (18 nm against 36 nm, or
24 against 48 nm). Sign-off judges the clock nets by the LEF's spacing too.
Routing the clock wires as wider obstructions gave 7,855 violations, so the
pairs are listed as a weakness.

Frozen layout
-------------

Sign-off's frozen check (``--only frozen``) against the start DEF keeps
ports, pins, pin order, outline, placement, base layers and the clock tree,
and V6 to M9: 13 of 13 items passed, with 53 nets rerouted.

Sign-off and own checks
-----------------------

The whole sign-off run of ``signoff/osnr_monitor_fast_broadcast.toml``
that recorded its figures (``--record``, working build of commit ce7a9d3)
gave SIGNOFF PASS, 30 passed, with faults 12 of 12 and goals 8 of 8
(``cells_added``, ``cells_removed``, ``cells_moved`` and
``cells_resized`` 0, ``nets_rerouted`` 53 of at most 53):

::

    setup/func/SS   0.023897 ns (at least 0), nef_channel[5] to u_chan.side_select[27]$_SDFF_PP0_/D
    drop/VDD        1.6207 % (at most 2), 11.3 mV at g_lane[0].u_hist.u_ram (10.52, 69.888)
    drop/VSS        1.5479 % (at most 2), 10.8 mV at g_lane[0].u_hist.u_ram (10.52, 69.504)
    total           53.53 mW on the run test=workload, mode func, corner TT

Hold at FF stays +12.2 ps, power 53.5 mW and IR drop 1.62% and 1.55% at
the grade's worst bump alignments, as for the grade. The worst setup path
at SS moved from the lanes' product (+25.3 ps in release 2.1) to a side-bus
input, at +23.9 ps; the change does not touch that path's cells or nets.

The change's own checks (``make broadcast-own-checks``) passed 12 of 15:
tools confined, the floorplan and scan items on the routed layout, all 208
pins against release 1.2's and against release 2.1's, the abstract and pin
table against release 2.1's (the abstract's pins come in another order from
a database read from DEF, so its blocks are compared by name, and a copy
with one VDD rectangle moved by 10 nm failed), layers, SLVT share, clock
tree, abutment at 853.3 ps, the four-state reset check on the patched RTL,
the scan shift through all eight chains of the routed netlist, and the
spares held to the edit's assignment. The Liberty comparisons of both modes
(clock pulse width) and the views check (empty SRAMs in the GDS) fail as
for the grade and are listed.
