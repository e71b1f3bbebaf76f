The 150 GBd grade
=================

The 150 GBd grade carries the function of release 1.2 (the released RTL
with the alarm ECO's patch) at 1.171875 GHz, a period of 853.333 ps at SS.
Four pilots a cycle at one pilot in 64 symbols on two polarizations give
150 GBd / 64 x 2 / 4 = 1.171875 GHz. It is a new layout from synthesis, in
``build/fast``, with the sign-off configuration ``osnr_monitor_fast``. This
record gives its first placement, what the flow changes for it and why, and
its first sign-off runs. The release run of release 2.0 has the final
figures (run record of release 2.0).

Build
-----

``fast/`` holds the grade's files: its constraints at 853.333 ps
(``layout.sdc``, ``func.sdc``, ``shift.sdc``, each reading the released
``clocks.sdc`` and ``ports.sdc``), its flow settings (``config.mk``, the
released ones with the grade's changes), its settings for the released
layout's make rules (``grade.mk``), its sign-off design description
(``design.json``) and its make targets (``fast.mk``). ``make fast-sources``
copies the frozen RTL, tests and models to ``build/fast/src`` and applies
``eco/01-rtl-alarm.patch``, ``eco/02-tests-alarm.patch`` and then each
patch of ``fast/rtl/`` in name order. ``fast/rtl/`` holds no patch: no RTL
change was made (First placement, below). ``make fast`` builds the grade's
layout, GDS and views with the released rules under ``GRADE=fast``;
``make fast-place``, ``fast-route``, ``fast-views`` and the like build one
stage, and ``make fast-own-checks`` runs its own checks.

Where a released script changed, its released value stays the default:
``SCAN_OUT_ENABLE`` in the scan stitching, ``cfg_out_budget`` in
``constraints/ports.sdc`` (680 ps unless a grade sets it), the abutment
check's period, the pin check's reference layout, and the repair stage and
shift models, which only a grade's settings switch on. The released layout
and the alarm ECO were rebuilt on commit d4d5bdd, before the scan
stitching's change, and again in the release run, with routed DEF MD5 sums
428f320df224c6bab4252f164994b80a and b80f8a7b2e76bfe71479544e17dddb35,
those of release 1.2.

The grade's flow, synthesis to views, took 1 min 45 s on 8 threads in a
clean checkout of commit e80c00f. That build and one in the working folder,
both at 8 threads, gave the same DEF at every stage and the same routed DEF
(MD5 140c9046b97d67407531541b7dd98e7e).

First placement
---------------

The first placement was of the unchanged alarm RTL at 853.333 ps, in the
grade's configuration, with the don't-use cells kept out from the floorplan
step on (``FLOORPLAN_DONT_USE`` = 1; ``make GRADE=fast dont-use-count``
finds no size-barred cell in the netlist or at any stage).

Synthesis at the grade's period gave 28,099 cells, 8,641 of them
registers, and an area of 7,761.2 um2 by its own count, against 27,714
cells and 7,712.8 um2 for the alarm ECO's netlist at 984.615 ps; its
estimate met the clock with 4 ps to spare. The placed layout holds 29,538
cells of 5,434.3 um2 (the released layout: 28,756 cells of 5,328.3 um2),
at 53.9% of the core by the floorplan check.

Setup slack by unit at SS in the functional mode, on the placed layout
with placement parasitics estimated from the platform's wire RC and ideal
clocks, with scan flip-flops, clock gates, derates and uncertainty
(``make fast-unit-slack``; the layout of commit 3efe097, the scan-out
gates behind the ``scan_en`` port buffer):

==========  =========  ========  ==============================================================
Unit        Endpoints  Worst ps  Worst path
==========  =========  ========  ==============================================================
lane 0      742        +12.1     ``s1_t[7]`` to ``s2_u[21]``, the tangential-error product
lane 1      742        +35.3     ``s1_t_prev[3]`` to ``s2_u[20]``
lane 2      742        +19.9     ``s1_t_prev[1]`` to ``s2_u[18]``
lane 3      742        +27.6     ``s1_t[9]`` to ``s2_u[16]``
bank 0      2,104      +112.2    ``a_p[0]`` to ``g_chan[8].sum_high[47]``
bank 1      2,090      +117.9    ``old_sum[20]`` to ``g_chan[5].sum_low[34]``
bank 2      2,090      +88.7     ``a_load`` to ``g_chan[6].sum_low[19]``
bank 3      2,090      +94.0     ``a_load`` to ``g_chan[8].sum_high[77]``
history 0   74         +233.0    ``u_est.mode[0]`` to the SRAM's ``addr_in[0]``
history 1   74         +207.3    ``u_est.channel[1]`` to ``addr_in[4]``
history 2   74         +216.2    ``u_est.mode[0]`` to ``addr_in[4]``
history 3   74         +151.6    ``u_est.channel[0]`` to ``addr_in[2]``
estimator   1,953      +15.9     ``product_rows[2][10]`` to ``product[30]``
state SRAM  73         +253.9    ``u_est.step[4]`` to ``wd_in[11]``
channels    3,392      +109.2    ``nef_valid`` to ``side_select[27]``
packet      724        +92.4     ``reg_addr[0]`` to ``stage2_data[0]``
reset       6          +382.5    ``rst_n`` to its pin register
ports       35         +96.2     ``cfg_out_data[29]`` to its pin
==========  =========  ========  ==============================================================

Every unit meets the period at placement, the worst by 12.1 ps, against
the goal of -43 ps (5% of the period) before the clock tree. The worst
path of lane 0 arrives at 769.1 ps through 18 cells counting its launching
flip-flop, one full adder and one majority gate among them, from the stage
1 tangential error to the stage 2 product. The first run of this
placement, before the scan-out gates moved behind the port buffer (commit
d4d5bdd), gave +15.3 ps for lane 0 and +19.4 ps for the estimator, and the
flow's own check reported +14.7 ps under the layout constraints.

The review's predictions (design review, findings G1 to G4) subtracted
the 131.3 ps that the period loses from the release's slack per unit, and
gave lane -103, estimator -94, bank 1 -70, bank 3 -58, history SRAM pins
-18 and bank 2 -12 ps. They do not hold, because synthesis at the shorter
period builds faster logic: the lanes' product, the estimator's rows and
the banks' adders came out of synthesis at 853.333 ps for 385 more cells
and 48 um2 more than at 984.615 ps, and no unit starts a failing path. So
no RTL change has a path that gives it a reason, and none was made: the
grade's RTL is the alarm ECO's, and its mutants and faults are those of
the ECO's logic.

The packet path's stage 1 to stage 2 (finding G3) has +92.4 ps at the
placement and +54.9 ps on the routed layout, from ``u_cfg.stage1_start``
to ``u_cfg.stage2_data[8]`` (``make fast-unit-slack-routed``, extracted SS
parasitics, built clock tree).

What the flow changes
---------------------

==================================  =================================================  ===================================
Change                              Reason                                             Area
==================================  =================================================  ===================================
synthesis against 853.333 ps        the grade's period                                 385 cells, 48.4 um2 in synthesis's
                                                                                       count
don't-use cells kept out from the   a new layout (run record of the size-barred        none measured apart
floorplan step on                   cells)
scan-out gates behind the           the port then drives its buffer alone, so the      none (a connection)
``scan_en`` port buffer             alarm ECO's shift constraints apply and OpenSTA
(``SCAN_OUT_ENABLE`` = buffered)    times every register in shift
scan ports at 345 ps in the layout  ``scan_en`` to ``scan_out`` through a scan-out     none
constraints (394 ps in operation)   gate is a path from port to port; at 394 ps in
                                    and out it had 35.3 ps and missed by 56.2 ps
                                    under the layout constraints at placement. The
                                    operating constraints hold it constant and shift
                                    times it at 200 MHz, so only the layout's copy
                                    changes
repair stage on the routed          hold at FF was +5.2 ps on the router's
database, 10 ps setup and hold      extracted timing before it
margins
==================================  =================================================  ===================================

The repair stage (``flow/scripts/route_repair.tcl``) runs in the route
stage after the flow's route: it reads the route before fill, times hold
at FF and setup at SS on the extracted wires, repairs to 10 ps of margin,
legalises, routes the touched nets again in detail and places the fill.
On the layout of commit 3efe097 it found setup +7.5 ps and hold +5.2 ps,
added 742 cells (hold buffers, 58.7 um2: 32,539 cells of 5,764.0 um2
before, 33,281 of 5,822.7 um2 after) and routed 1,800 nets again, after
which its own timing read setup +9.2 ps and hold +11.6 ps, with no router
violation left.

Make rules
----------

Three items of the release 1.3 notes were changed for the grade, which
relies on them:

- Every makefile of ``tools/``, ``checks/``, ``eco/`` and ``fast/`` is
  included with ``include``. With ``tools/sim.mk`` moved away, ``make -n
  ci`` stopped at once: ``Makefile:3: tools/sim.mk: No such file or
  directory``.
- A stage's stamp holds the settings in effect (tool notes, section
  Grades). On a built grade in a clean checkout of commit 3efe097, ``make
  GRADE=fast .../stamps/place.md5 PLACE_DENSITY=0.64`` reported the place
  stamp changed, and the same call without the setting changed it back and
  left synthesis and the floorplan as they were. ``NUM_CORES=4`` changed
  every stamp from synthesis to the route, and ``CHECK_OUT``,
  ``SIM_THREADS`` and ``EQUIV_THREADS`` on the command line changed none.
  Before the change, an equivalence run given ``NUM_CORES=4`` for its own
  threads began the grade again from synthesis at 4 threads; the proofs now
  take ``EQUIV_THREADS``.
- ``SIM_THREADS`` is 4, set once in ``tools/sim.mk``; ``make -pn`` gives
  that value in every make of the project.

IR drop
-------

The grade keeps release 1.2's grid, and its SRAMs draw 4.62 and 2.31 mW,
scaled with the clock. ``make fast-ir-alignments`` wrote the feed points of
each alignment of the power grid's record (second grid) into a copy of the
grade's configuration and ran sign-off's ``ir`` check alone on each, on the
routed grade (DEF 140c9046...), three at a time, in 26 min 46 s:

=========  ===============  ===============  ==========================================
Run        VDD              VSS              Worst place
=========  ===============  ===============  ==========================================
centred    0.69% (4.85)     0.80% (5.59)     east history SRAM; a clock leaf buffer
x1         1.12% (7.83)     1.40% (9.81)     state SRAM; a clock leaf buffer
x1, row    0.69% (4.83)     0.93% (6.54)     east and west history SRAMs
x2         1.26% (8.83)     1.27% (8.88)     clock leaf buffers
x3         1.42% (9.97)     1.30% (9.13)     east history SRAM; a clock leaf buffer
x4         1.16% (8.11)     1.37% (9.61)     east history SRAM; a clock leaf buffer
a          1.56% (10.9)     1.30% (9.07)     east history SRAM; a clock leaf buffer
b          1.62% (11.3)     1.37% (9.59)     west history SRAM; a clock leaf buffer
b, row     1.37% (9.56)     0.77% (5.42)     west history SRAM; a clock leaf buffer
c          1.13% (7.92)     1.47% (10.3)     state SRAM; a clock leaf buffer
d          1.13% (7.91)     1.55% (10.8)     state SRAM; west history SRAM
mid        1.48% (10.3)     1.34% (9.39)     west history SRAM; a clock leaf buffer
=========  ===============  ===============  ==========================================

Drops in mV in parentheses. The worst alignments are those of release 1.2:
b for VDD (1.62%) and d for VSS (1.55%), both at the west history SRAM,
which the grade's configuration feeds (``make fast-bump-sources`` wrote the
same feed points as the release's). Every alignment is within the
specification's 2%.
