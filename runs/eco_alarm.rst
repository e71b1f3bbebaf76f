Alarm ECO on the released layout
================================

The alarm ECO (THRESHOLD at 0x06, ALARM0 and ALARM1 at 0x0C and 0x0D) was
built with ``make eco`` on the release's routed database, the layout of
commit ce96fcb, whose flow results were copied into the build folder
unchanged. The plan's figures
were committed first (Alarm ECO, section Plan, in commit 742f135). The
run recorded here is that of commit b1a07d2, on 4 threads. ``make eco``
from an empty ``build/eco``, sources and synthesis included, took 52 s, and
a second run from empty gave the same DEF and netlist byte for byte, as
did commit 86aa068, which moved the router's own options into the make
include.

What was run
------------

::

    make eco ECO_THREADS=4
    make equiv-eco-final ECO_THREADS=4
    make check-scan SCAN_NETLIST=build/eco/flow/results/asap7/osnr_monitor/base/6_final.v CHECK_OUT=build/eco/checks
    make equiv-final NUM_CORES=4
    make eco-frozen-except
    signoff run signoff/osnr_monitor_alarm.toml --only frozen,goals,parasitics,slack,electrical,clocks --out build/signoff/eco_slack -j 4
    make eco-views ECO_THREADS=4
    signoff run signoff/osnr_monitor_alarm.toml --only placement,macros,grid,routing,antenna,size,equiv,structure,crossings,corners,sdc,constrained,exceptions,drc,lvs --out build/signoff/eco_layout -j 4
    signoff run signoff/osnr_monitor_alarm.toml --only power,ir --out build/signoff/eco_power -j 4

Every check of these sign-off runs passed but antenna, which the kit does
not judge, and goals (see below). DRC ran on 38 of the die's 190 windows and
left 36,581 markers in the 15 rules that stock blocks break unjudged, against
34,987 for the release. Power on the workload run is 46.1 mW (release 46.0)
and the IR drop 1.40% on VDD and 1.33% on VSS, as in the release, both
estimates because the SRAMs are black boxes.

The release was also rebuilt from a clean export of commit b1a07d2 with
``make final NUM_CORES=4`` in an empty build folder. Its routed DEF, its
routed netlist and the synthesis netlist were byte for byte those of the
release.

Plan and result
---------------

The cone edits added 1,245 gates and 64 flip-flops and removed 1,002 gates,
as the plan expected. They rebuilt 96 endpoints: the 64 new flip-flops and
the 32 bits of ``u_cfg.stage2_data``, whose read multiplexer now reads the
new registers. Setup repair added 156 buffers and sized 83 of the new cells.

======================  ================  =========
Figure                  Plan              Sign-off
======================  ================  =========
cells added             at most 1,609     1,465
cells removed           1,002             1,002
cells moved             0                 0
cells resized           0                 0
nets rerouted           at most 5,500     4,708
repair buffers          at most 300       156
======================  ================  =========

The 64 new flip-flops hang on 33 free leaves: 31 leaves take two
(``clkbuf_leaf_79`` to ``clkbuf_leaf_137`` of the tap tree) and
``clkbuf_leaf_77`` and ``clkbuf_leaf_118`` take one. Those leaves drove 33
to 41 flip-flops before, and none drives more than 42 now. Each new
flip-flop moved 13 um on average (33 um at most) into its leaf's extent. The
eight chains hold 7 x 1,080 and 1 x 1,081 flip-flops, and the scan shift
simulation passed on the ECO's routed netlist:

::

    chain 7: 1081 flip-flops, inverting, 3527 bits shifted through
    PASS osnr_scan_tb: 0 of 8 chains broken, seed 1

Timing
------

The router's timing reads guides for the touched nets and extracted wires
for the rest. On the release's own layout it gave +15.0 ps of setup and
+9.8 ps of hold, against sign-off's +28.2 and +9.7 ps.

=====================================  ==========  ===============  ==============
Figure                                 Release     ECO, before      ECO, final
                                                   repair
=====================================  ==========  ===============  ==============
setup, router's timing                 +15.0 ps    -331.9 ps        +15.0 ps
TNS, router's timing                   0           -5,267.7 ps      0
hold, router's timing                  +9.8 ps     +8.5 ps          +9.1 ps
setup at SS, sign-off                  +28.2 ps                     +27.9 ps
hold at FF, sign-off                   +9.7 ps                      +8.8 ps
clock skew, sign-off                   15.7 ps                      16.5 ps
clock latency at SS, sign-off                                       225.8 ps
port skew at SS, sign-off              5.0 ps                       5.0 ps
=====================================  ==========  ===============  ==============

Before repair 50 endpoints missed setup, the worst of them bits of
``stage2_data`` behind the rebuilt read multiplexer. No hold repair was needed at the 5 ps margin.
The worst hold at FF is now an old chain link whose leaves changed load:

::

    slack hold/func/FF pass 0.008789 ns (at least 0), u_chan.g_chan[1].result[4]$_SDFF_PP0_/QN to u_cfg.chan_mask[35]$_SDFFE_PP1P_/SI

The worst new chain link reads +12.4 ps at FF in sign-off and +12.6 ps on
the router's timing, so the link hold step padded none.

The project's own checks
------------------------

The release's own checks were run on the ECO's routed DEF and netlist, with
``PLACED_DEF``, ``ROUTED_DEF``, ``VIEWS`` and ``NETLIST`` pointed at the
ECO's files and ``CHECK_OUT=build/eco/checks``. The benches are the
release's.

=============================  ======  ===================================================
Check                          Result  Figures
=============================  ======  ===================================================
``check-scan``                 pass    8 chains shifted, 7 x 1,080 and 1 x 1,081
``check-reset-netlist``        pass    control outputs known after reset, from X and from
                                       a random start
``check-pins``                 pass    35 of 35 packet pin pairs equal, edges clear
``check-slvt``                 pass    SLVT 5.5% of 32,116 cells
``check-layers``               pass    highest signal layer M6, 2,304 of 2,903 M7 tracks
                                       free
``check-clock-tree-routed``    pass    insertion 225.2 to 242.9 ps, skew 17.7 ps, 8,646
                                       sinks (release 224.8 to 241.2 ps, 16.5 ps)
``check-floorplan``            fail    16 of 17 items pass, chains and scan enables among
                                       them; utilisation reads 55.7% against 52% within 2
                                       points, as the release's routed DEF reads 55.3%,
                                       since the item judges the placed layout
=============================  ======  ===================================================

Equivalence
-----------

``make equiv-eco-final`` proved the ECO's routed netlist equal to the
patched RTL (exit 0 after 14 s), with ``scan_en`` held at 0 and the scan
outputs taken off both sides, as for the release. The 45,561 tap, fill and
decap cells, which have no logic pin, were left out of the comparison.

Sign-off's own equiv check compared the ECO's routed netlist with the ECO
netlist and passed, 6 of 6 items. The release's ``make equiv-final`` still
passed (exit 0 after 13 s).

Scan enable of the scan-out gates
---------------------------------

In the release layout the ``scan_en`` port drives its port buffer
``input220`` and, with no buffer between, the B pins of the eight scan-out
ANDs. The released shift constraints hold the port at 1, which hides this
from sign-off's electrical check, but OpenSTA then leaves the flip-flops
behind the 160 clock gates untimed in shift (run record of the scan shift
constraints). The ECO now moves the eight B pins to the output of
``input220`` (net ``net220``) in a step of its own after scan insertion, and
its shift constraints hold ``scan_en`` at the scan flip-flops' SE pins and
the ANDs' B pins instead of the port. The step was seen to fail on a
database where one gate was left on the port:

::

    scan enable: the port still meets 1 pins past its buffer: scan_out_gate_7/B

The run of commit dd90a77 on 4 threads was:

::

    make eco ECO_THREADS=4
    make equiv-eco-final ECO_THREADS=4
    make check-scan SCAN_NETLIST=build/eco/flow/results/asap7/osnr_monitor/base/6_final.v CHECK_OUT=build/eco/checks SIM_THREADS=2
    signoff run signoff/osnr_monitor_alarm.toml --only electrical,slack,constrained,sdc,exceptions,clocks,frozen,goals,parasitics,routing,drc --out build/signoff/eco_scan_en -j 4
    make eco-views ECO_THREADS=4
    make check-views VIEWS=build/eco/views CHECK_OUT=build/eco/checks CHECK_THREADS=4

``make eco`` took 46 s. The step touched two nets (``scan_en`` and
``net220``), so the edits touch 3,333 nets, which the ECO's route steps
reroute. The routed ``net220`` has nine loads and 6.0 fF, and its slew at
the ANDs is 15.6 ps at SS in OpenSTA on the view SPEF. Equivalence passed (exit 0 after
12 s), and the scan shift simulation passed with 7 x 1,080 and 1 x 1,081
flip-flops. Every sign-off check run passed but goals, whose three errors
are the bench and die figures that these partial runs do not measure, as
before. The six ECO goals held.

::

    PASS  electrical   13 of 13 items passed
    PASS  constrained  19 of 19 items passed
    port_buffers: 0 ports meet logic with no buffer or pad between
    endpoints/shift: 0 endpoints are unconstrained

The paths from ``scan_en`` through the ANDs to ``scan_out`` now pass
``input220`` and fell under the repair's 10 ps setup margin, because the
layout constraints hold no pin constant. The repair put one buffer
(``rebuffer4544``) behind ``input220``, in front of the long wire to the
scan enable tree. After repair the five worst setup endpoints on the
router's timing were ``scan_out`` outputs, and the worst setup after
routing fell from +15.0 to +10.4 ps. Sign-off times none of these paths,
because ``scan_en`` is held at the port in operation and at the B pins in
shift. The repair's other choices changed too (53 cells resized, against
83 before).

OpenSTA figures are from the ``sdc-shift`` session of ``make check-views``
(hand-off SDC) and from ``sta`` with the constraints sourced on the ECO's
view netlist and SS SPEF. The hand-off figure before the change is that of
the recorded run's views. Sign-off figures before the change are those of
the recorded run.

=============================================  ===============  ===============
Figure                                         Recorded run     Commit dd90a77
=============================================  ===============  ===============
cells added                                    1,465            1,466
repair buffers                                 156              157
nets rerouted                                  4,708            4,709
port_buffers (sign-off electrical)             pass, port held  pass
unconstrained in shift, sign-off               0                0
unconstrained in shift, OpenSTA, hand-off SDC  4,841            0
unconstrained in shift, OpenSTA, constraints   4,720            0
timed endpoints, sign-off                      35,650           35,810
exceptions, sign-off                           2                3
setup at SS, sign-off                          +27.9 ps         +27.9 ps
hold at FF, sign-off                           +8.8 ps          +8.7 ps
shift setup at SS, sign-off                    2.633 ns         2.532 ns
setup, router's timing                         +15.0 ps         +10.4 ps
=============================================  ===============  ===============

The OpenSTA figure with the released constraints sourced (4,720) was taken
on the new views. The 160 more timed endpoints are the clock gates' SE
pins, and the worst shift setup is now ``scan_en`` to a gate's SE. The
worst hold at FF is the same chain link as before. ``make check-views``
passed 55 of 56 items, the failed one being the empty SRAM cells of the
GDS. The whole sign-off run was not made.

Failures on the way
-------------------

The first cone edits reused database nets whose values under the random
patterns matched those of the ECO netlist. The placed layout then failed
equivalence (exit 1, not equivalent, first difference at the output
``cfg_out_data[19]``). A combinational comparison of every register input with ABC's ``cec``,
registers paired by name (a script that was not kept), showed that ``threshold[1]``, ``[3]`` and ``[10]`` were not
written at address 0x06. Their write decode had taken database nets whose
patterns alone matched, and the difference lay on too few patterns to
show. Nets are now reused only where their structure
matches. The check was seen to fail on a bad input.

The new gates were first placed at the mean of their neighbours. The copied
multiplexer then filled every site around the packet registers, and
detailed routing stopped with 7,387 violations after eight rounds.
The placer now spreads the new gates over the free rows with the start cells
and the new flip-flops held, and detailed routing ended with none.

A hold repair at the flow's 10 ps margin put 918 buffers on release
endpoints that met hold by less than that, and one of them cost
``cfg_out_data[18]`` 30 ps of setup. The repair now mends missed ends only,
at 5 ps.

The new registers were first created with plain brackets in their names,
where the database escapes them. Sign-off then found no parasitics for
their nets (STA-1648) and read the new chain links at +6.4 ps of hold.
Four links were padded on that reading before the cause was found. The
names now follow the database, the parasitics check passes (0 of 34,594
nets without parasitics) and the padding is gone.

The repair session first ran without the flow's don't-use list and put in
78 HB1xp67 cells. It now takes the same list as the flow.

Not run or open
---------------

- The function checks (design, bench, coverage, mutants, gatesim, rtl) and
  the faults were not run on this configuration. ``design`` still names the
  released sources, so the rtl check would compare with the frozen RTL. The
  configuration's function parts belong with the ECO's bench. Faults in
  the alarm logic were added to the configuration later and each failed the
  bench (run record of the faults in the alarm logic).
- The ECO adds 65 um2 of cell area (8,892 to 8,957 um2 in the flow's
  report).
- The goals of the locked limits that the bench and layout checks measure
  (pilots per kilocycle, pass-through, die area) were not measured in these
  partial runs and show as errors of the goals check.
- ``make eco-views`` wrote the ECO's netlist, LEF, GDS, SPEF, Liberty at
  SS, TT and FF and the SDC of each mode in ``build/eco/views`` (16 s). None
  of the release's own checks of the views (``check-views``,
  ``check-liberty``, ``check-abutment``, ``check-pins``) was run on them.
- A changed endpoint that reads no new register is found by random
  patterns alone. A change behind a rare decode would then not be carried,
  and only the equivalence check would show it.
- Hold at FF fell from +9.7 to +8.8 ps, on a chain link of the release.
