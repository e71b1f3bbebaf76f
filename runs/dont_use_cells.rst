Don't-use cells in the layout
=============================

Synthesis and every layout stage take the platform's size bars
(``*x1p*_ASAP7*`` and ``*xp*_ASAP7*``) as don't-use, yet the routed layout
of release 1.2 holds 3,450 such cells, fill cells left out. The same list
also bars ``SDF*``, ``ICG*`` and some flip-flops, but those are placed on
purpose (the scan swap after the floorplan and the clock gate wrapper), so
only the size bars are counted here. The counts are from the release 1.2
build. The rebuild and the trial ran at commit 7799c52 on 4 threads, where
release 1.2 ran on 8.

What was run
------------

::

    make dont-use-count
    make dont-use-count-steps
    make dont-use-count-eco
    make dont-use-harm
    make gds NUM_CORES=4
    make eco ECO_THREADS=4 NUM_CORES=4
    make gds BUILD=build/trial_dont_use FLOORPLAN_DONT_USE=1 NUM_CORES=4
    make dont-use-count BUILD=build/trial_dont_use
    make check-floorplan LAYOUT_DEFS=build/trial_dont_use/flow/def CHECK_OUT=build/trial_dont_use/checks
    signoff run build/trial_dont_use/trial.toml --only slack,electrical --out build/signoff/dont_use_trial -j 4
    signoff run signoff/osnr_monitor.toml --only slack,electrical --out build/signoff/dont_use_release -j 4

The trial folder got a copy of the release's synthesis results, so its
netlist is the release's. ``trial.toml`` is ``signoff/osnr_monitor.toml``
with the three file paths pointed at the trial folder, and it is not
committed.

Where they come from
--------------------

``make dont-use-count`` on the release 1.2 build, by stage DEF:

==========================  =======  =========  =====  =====  =====  =====
Master                      Netlist  Floorplan  Place  CTS    Route  Final
==========================  =======  =========  =====  =====  =====  =====
INVxp33_ASAP7_75t_R         0        2,246      2,110  2,106  2,106  2,106
NOR2xp67_ASAP7_75t_R        0        748        698    697    697    697
INVxp67_ASAP7_75t_R         0        456        231    228    228    228
INVxp67_ASAP7_75t_L         0        222        139    134    134    134
NAND2xp67_ASAP7_75t_R       0        207        200    200    200    200
INVxp33_ASAP7_75t_L         0        64         29     29     29     29
NOR2xp67_ASAP7_75t_L        0        47         39     39     39     39
NAND2xp67_ASAP7_75t_L       0        15         14     14     14     14
HB1xp67_ASAP7_75t_R         0        5          0      0      0      0
INVxp67_ASAP7_75t_SL        0        5          2      2      2      2
HB1xp67_ASAP7_75t_SL        0        3          0      0      0      0
NAND2xp67_ASAP7_75t_SL      0        3          0      0      0      0
INVxp33_ASAP7_75t_SL        0        2          1      1      1      1
total                       0        4,023      3,463  3,450  3,450  3,450
==========================  =======  =========  =====  =====  =====  =====

The route and final DEFs also hold 9,479 ``FILLERxp5`` cells, which the
fill step places by name.

``make dont-use-count-steps`` reads the database of every step. All 4,023
cells appear in ``2_1_floorplan``, and no later step adds one: global
placement turned 560 of them back into other cells and the clock tree step
13. Of the 4,023, 4,013 are x1 gates of synthesis that the floorplan swapped
(2,088 ``INVx1_ASAP7_75t_R`` became ``INVxp33_ASAP7_75t_R``, 607
``NOR2x1_ASAP7_75t_R`` became ``NOR2xp67_ASAP7_75t_R``, and so on) and 10
are new (8 ``HB1xp67`` buffers and 2 ``INVxp33`` inverters).

The step is the stock floorplan script's setup repair. It runs before any
stage has set a don't-use list, whereas the global placement, resize, clock
tree and global route scripts each call ``set_dont_use`` with the flow's
list first. The floorplan log of the release::

    repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -setup -skip_last_gasp -sequence unbuffer,sizeup,swap,vt_swap -verbose
    [INFO RSZ-0059] Removed 40 buffers.
    [INFO RSZ-0040] Inserted 33 buffers.
    [INFO RSZ-0051] Resized 6719 instances: 3514 up, 0 up match, 0 down, 3205 VT

The repair starts at -712 ps on wire load models (``u_state.u_ram/wd_in[63]``)
and ends at +10.9 ps. An xp cell has the footprint of its x1 twin (0.162 um
for the inverters, 0.324 um for NAND2 and NOR2), so the swap only lightens
the load on a critical driver, at up to a third of the drive. The list is
right for this step: the repair fixes setup only, and none of these cells
is a scan or hold cell. The step ignores the list.

The alarm ECO
-------------

``make dont-use-count-eco`` finds the same 3,450 cells in the ECO's routed
DEF, by the same names and masters (none new, none gone), and none in the
ECO's synthesized netlist. None of the ECO's ten steps adds or removes one,
its repair included, which takes the flow's list. The released layout and
the ECO keep these cells, because both were built before the fix and
must stay as released.

Fix
---

``FLOORPLAN_DONT_USE`` in ``flow/config.mk`` bars the list in the
floorplan's repair when it is 1: ``outline.tcl``, the hook that runs right
after the design is loaded, then calls ``set_dont_use`` with the flow's
list. It is 0 now, so that release 1.2 and its ECO rebuild as released, and
a new layout sets it to 1. The content stamps see the setting through
``flow/config.mk``, so it must be changed there. Given on the make command
line in a build folder that already holds a layout, it redoes no stage.

With the setting at 0, ``make gds`` redid floorplan to GDS (the stamps saw
the changed settings and hook) in 1 min 37 s. Every database, every DEF and
the netlists under ``build/flow`` came out equal to release 1.2's byte for
byte, among them the routed ``6_final.def`` of the results
(MD5 428f320df224c6bab4252f164994b80a) and ``def/6_final.def``
(4c24bb68d4cc97ace832e1da305bc23e). The GDS differs only in the time stamps
of its library and structure headers (238 records), and every other record
is equal. ``make eco`` afterwards redid nothing, and every database, DEF and
GDS of ``build/eco`` kept its MD5.

With the setting at 1, the trial held no such cell at any stage. Figures of
the trial against the release 1.2 build (flow figures at the slow corner
for setup and the fast corner for hold, sign-off figures from the two
``--only slack,electrical`` runs above):

==============================================  =====================  ===================
Figure                                          Release 1.2            Trial
==============================================  =====================  ===================
size-barred cells, floorplan / place / final    4,023 / 3,463 / 3,450  0 / 0 / 0
floorplan repair, cells resized                 6,719                  3,418
floorplan repair WNS, wire load models          +10.9 ps               +10.3 ps
placed WNS, flow                                +21.0 ps               +17.8 ps
routed WNS, flow                                +16.3 ps               +25.2 ps
routed hold, flow                               +9.9 ps                +10.3 ps
setup slack at SS, sign-off                     +28.2 ps               +34.3 ps
hold slack at FF, sign-off                      +9.7 ps                +9.8 ps
worst slew at SS, sign-off (limit 320 ps)       192.3 ps               192.1 ps
worst load at SS, sign-off (limit 23.04 fF)     10.04 fF               11.28 fF
global route overflow, detailed route DRC       0, 0                   0, 0
standard cell area                              5,721.7 um2            5,725.8 um2
==============================================  =====================  ===================

Both sign-off runs passed slack (36 items) and electrical (13 items). The
floorplan check passed on the trial's placed DEF (utilisation 53.3%, chains
7 x 1,072 and 1 x 1,073). The trial is 3.2 ps worse when placed and 6.1 ps
better at sign-off. Each side is one run, so these differences are not
separated from the spread between runs.

Harm in the released layout
---------------------------

``make dont-use-harm`` times the release 1.2 routed DEF with the views'
extracted parasitics and the functional constraints, without the sign-off
derates. Drive is the resistance that OpenSTA takes from the Liberty
tables (output transition over load at the largest load), for each cell and
for its x1 twin. Slew is the worst over each cell's output net, load the
worst on that net, and slack the worst path through the cell output. At SS:

=======================  =====  ======  =====  =========  ========  =========  =======
Master                   Cells  R kOhm  x1 R   Slew ps    Load fF   Setup ps   < 50 ps
=======================  =====  ======  =====  =========  ========  =========  =======
INVxp33_ASAP7_75t_R      2,106  42.4    14.2   175.8      3.83      +40.7      2
NOR2xp67_ASAP7_75t_R     697    20.8    14.0   172.0      7.37      +36.2      10
INVxp67_ASAP7_75t_R      228    21.3    14.2   155.6      6.59      +28.4      1
NAND2xp67_ASAP7_75t_R    200    21.4    14.4   142.0      5.66      +38.6      1
INVxp67_ASAP7_75t_L      134    17.4    11.6   128.0      5.77      +25.7      14
NOR2xp67_ASAP7_75t_L     39     16.7    11.2   76.5       3.44      +21.2      6
INVxp33_ASAP7_75t_L      29     34.5    11.6   109.2      2.86      +29.0      1
NAND2xp67_ASAP7_75t_L    14     17.5    11.8   62.2       2.36      +27.4      2
INVxp67_ASAP7_75t_SL     2      15.0    10.0   36.2       1.64      +52.9      0
INVxp33_ASAP7_75t_SL     1      29.8    10.0   33.7       0.52      +128.7     0
=======================  =====  ======  =====  =========  ========  =========  =======

The slew limit is 320 ps for every one of them, and the load limit is
23.04 fF for the inverters and 46.08 fF for NAND2 and NOR2. No pin is
over a limit, and the worst slew (175.8 ps) is 55% of it. By its table an
``INVxp33_ASAP7_75t_R`` reaches 320 ps at about 7.5 fF, and its worst load
is 3.83 fF. The design's worst setup path at SS (+21.2 ps on these
parasitics) runs through one ``NOR2xp67_ASAP7_75t_L`` (``_42372_``, 29.1 ps
at 2.2 fF), and 37 of the 3,450 cells lie on paths with less than 50 ps of
setup slack. At FF the worst hold slack through one is +14.2 ps
(``NOR2xp67_ASAP7_75t_R``) against +10.3 ps for the design, so the weak
cells do not set hold.

No limit is broken and timing is met with the cells in place. The platform
bars them to ease congestion, and the release routed with no overflow and
no DRC error, so no harm is seen there either.

Not run or open
---------------

- Crosstalk and electromigration on these weak drivers were not analysed.
  Neither is a sign-off check of the kit.
- The trial went to GDS, but its views, DRC, LVS, antenna, power and IR
  drop were not run, and no whole sign-off ran on either layout. A whole
  sign-off of a layout built with the setting at 1 is still to be done
  before a new release takes it.
- ``make dont-use-harm`` uses the views' parasitics without derates, so its
  worst setup slack (+21.2 ps) differs from sign-off's (+28.2 ps) on the
  same layout.
- ``make dont-use-count`` only counts. Nothing fails a new layout that
  holds these cells.
