First sign-off runs
===================

Sign-off (``signoff run signoff/osnr_monitor.toml``) was run four times on
the routed layout as the flow changed. The first run timed the layout only,
the other three ran every check. Each took 10 to 12 minutes on 8 threads.

Timing alone
------------

The layout of commit 6cdb006 met setup and hold in both modes at SS, TT and
FF, but three nets had no parasitics:

::

    FAIL  parasitics   0 of 3 items passed
            fail FF: 3 of 34194 loaded nets have no or partial parasitics (unrouted or open?): clock_trunk_0, clock_trunk_1, clock_trunk_2

The trunk's buffers and the nets they drive had the same names, and the
SPEF reader then looked for the wires' nodes on the instance (STA-1652, pin
not found). The buffers were renamed ``clock_trunk_buffer_N`` (commit
ef4299d), and the check passed in every later run.

First full run
--------------

On commit ef4299d every layout check passed, with 0 router violations, 0
DRC markers beyond the rules that stock blocks break, and LVS clean. Five
checks failed:

::

    FAIL  design       fail files: 1 named files do not exist: tests/cases
    FAIL  gatesim      fail final/test=workload: ... CHECK FAILED edge 9: scan_out is not 0
    ERROR power        error run: the workload test=workload fails on the final netlist
    ERROR ir           error run: the workload test=workload fails on the final netlist
    ERROR record       error run: runs/signoff.csv has no row for osnr_monitor

The RTL ties ``scan_out`` low and the testbench checks that it stays 0 in
operation, but the routed netlist drove it from the last flip-flop of each
chain. The stitching script now ends each chain in an AND with ``scan_en``
ahead of the ``scan_out`` port buffer (commit 2615115), so the outputs are 0
while ``scan_en`` is 0, as in the RTL, and carry the chain in shift. The
test inputs folder was added with the testbench. The record was written
with ``--record`` on the last run.

Second full run
---------------

Gate simulation, power and the testbench passed. Two checks failed:

::

    fail hold/func/FF: -0.004892 ns (at least 0), scan_in[3] to u_chan.side_select[32]$_SDFF_PP0_/SI
    fail drop/VSS: 2.5573 % (at most 2), 17.9 mV at g_lane[3].u_hist.u_ram (175.24, 69.504)

The hold miss and its fix are in the record of hold at the fast corner.

The supply analysis had been fed at every M9 strap, which shows little.
The chip's bump map is not known, so the configuration now assumes bumps of
each rail 50 um apart on 16 um pads, each feeding the M9 straps of its net
under the pad. The first placement of that array put VDD at x = 18, 68, 118
and 168 um and VSS between them, which left the east 43 um of the die
without a VSS bump, next to the east history SRAM. The array centred on the
die gives each rail four columns (VDD at 5.5, 55.5, 105.5 and 155.5 um, VSS
25 um east of each). The drop depends on where the chip's bumps fall over
the block, and the integration notes should give the pitch and alignment
that this figure assumes.

Third full run
--------------

Commit 92ec466 (layout of commit be055c6) signed off:

::

    SIGNOFF PASS osnr_monitor: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

===========================  ==========  ==========  ==========  ==========
Figure                       Timing      First       Second      Third
===========================  ==========  ==========  ==========  ==========
setup, SS                    +36.8 ps    +36.8 ps    +33.7 ps    +31.4 ps
hold, FF                     +7.4 ps     +5.1 ps     -4.9 ps     +9.5 ps
hold, TT                     +14.3 ps    \           -1.8 ps     +17.8 ps
hold, SS                     +22.0 ps    \           -0.2 ps     +31.6 ps
IR drop, worst rail          \           not run     2.56 %      1.63 %
power, TT                    \           not run     46.0 mW     45.9 mW
clock latency, SS            204 ps      223 ps      221 ps      223 ps
clock skew                   16.6 ps     16.6 ps     16.4 ps     18.3 ps
router violations, DRC       \           0, 0        0, 0        0, 0
cell area                    \           5,663 um2   5,642 um2   5,663 um2
===========================  ==========  ==========  ==========  ==========

Setup in shift has 2.6 ns to spare at SS. The power includes 32.3 mW for
the SRAMs (their Liberty power and the specification's 4 mW and 2 mW), so it
and the IR drop are estimates. The clock report over all 8,582 sinks, SRAM
clock pins included, gave 228.5 to 247.6 ps of insertion and 19.1 ps of
skew at SS on the final layout. That was the flow's report in the router, with
placement parasitics; it has since been replaced by the clock tree check,
whose extracted figures on the routed layout (``make
check-clock-tree-routed``, commit 67db9ef) are 219.9 to 239.4 ps and 19.6 ps.

Not settled by these runs: the DRC deck ran on 38 of the die's 190 windows,
the LVS traces metal to pins and extracts no device, the SRAMs are black
boxes in both, and the hold margin at FF is under 10 ps.

Fourth full run
---------------

After the outline was frozen and each planted fault was given the built
files it needs, the layout was rebuilt by ``make`` from commit a8e42e2 and
sign-off was run whole with ``--record`` (8 threads, 13.5 minutes). Every
figure equals the third run's, and the planted faults of the own checks
were all caught:

::

    PASS  faults       10 of 10 items passed, 199 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  coverage     3 of 3 items passed, 450 s
    PASS  mutants      2 of 2 items passed, 603 s
    SIGNOFF PASS osnr_monitor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The own checks (``make own-checks``) then passed 10 of 10 on the same
build in 3.8 minutes.

The same build was then judged under the release bars, where an open item
fails and the recorded figures are compared (6 threads, 16 minutes):

::

    PASS  faults       10 of 10 items passed, 213 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS osnr_monitor: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Fifth full run
--------------

The power grid was rebuilt for the bump array at its worst alignment (run
record of the power grid under the bump array), the bench was tightened to the
interface's eight cycles for STATUS, and the limits file was brought level
with the specification's (cell ceiling 64,000, die area goal). The layout of
commit 2ec7c0f was judged whole with ``--record`` at commit 8f79144 (8
threads, 13 minutes):

::

    PASS  ir           2 of 2 items passed, 772 s
          pass drop/VDD: 1.3991 % (at most 2), 9.79 mV at g_lane[0].u_hist.u_ram (10.52, 69.888)
          pass drop/VSS: 1.3356 % (at most 2), 9.35 mV at g_lane[0].u_hist.u_ram (10.52, 69.504)
    PASS  faults       10 of 10 items passed, 218 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS osnr_monitor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

===========================  ==============  ==============
Figure                       Fourth          Fifth
===========================  ==============  ==============
setup, SS                    +31.4 ps        +29.5 ps
hold, FF                     +9.5 ps         +5.4 ps
hold, TT                     +17.8 ps        +11.7 ps
hold, SS                     +31.6 ps        +20.8 ps
IR drop, VDD / VSS           1.60 / 1.63%    1.40 / 1.34%
bump alignment               centred         worst per rail
power, TT                    45.9 mW         46.0 mW
clock latency, SS            223 ps          226 ps
clock skew                   18.3 ps         22.4 ps
cell area                    5,663 um2       5,688 um2
DRC markers not judged       19,156          34,781
===========================  ==============  ==============

The DRC deck again ran on 38 of the 190 windows. The markers in rules that
stock blocks break too are not judged; 19,042 of them are V6.M7.AUX.2 and
V7.M8.AUX.2 at the cuts of the M6 to M8 stacks, of which the new grid has
about four times as many (45,129 cuts on each of V6 and V7). The rtl check's note now names 72 of 26,140 compare points resting
on random cycles (71 in the fourth run) on the same synthesized netlist.
The own checks (``make own-checks``) passed 10 of 10 on the same build.

The same build was then judged under the release bars (8 threads, 17
minutes):

::

    PASS  faults       10 of 10 items passed, 218 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS osnr_monitor: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Sixth full run
--------------

A third delay buffer ahead of each scan chain head (commit ce96fcb, record of
hold at the fast corner) moved the worst hold path at FF from +5.4 to
+9.7 ps. The layout was placed and routed afresh and judged whole with
``--record`` at that commit (8 threads, 14 minutes):

::

    PASS  ir           2 of 2 items passed
          pass drop/VDD: 1.3957 % (at most 2), 9.77 mV at g_lane[0].u_hist.u_ram (10.52, 69.888)
          pass drop/VSS: 1.3321 % (at most 2), 9.32 mV at g_lane[0].u_hist.u_ram (10.52, 69.504)
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS osnr_monitor: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

======================  ==============  ==============
Figure                  Fifth           Sixth
======================  ==============  ==============
setup, SS               +29.5 ps        +28.2 ps
hold, FF / TT / SS      +5.4 / +11.7 /  +9.7 / +19.7 /
                        +20.8 ps        +30.1 ps
IR drop, VDD / VSS      1.40 / 1.34%    1.40 / 1.33%
power, TT               46.0 mW         46.0 mW
clock skew              22.4 ps         15.7 ps
cell area               5,688 um2       5,659 um2
DRC markers not judged  34,781          34,987
======================  ==============  ==============

The own checks passed 10 of 10 on the same build.

The same build under the release bars (8 threads, 13 minutes):

::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS osnr_monitor: 30 passed; not applicable: frozen, antenna, rebuilt, levels
