Shift power of the 150 GBd grade
================================

In scan shift every flip-flop of the grade takes its scan input, every
clock gate is open and the clock runs at 200 MHz (5.0 ns). Release 2.1
ordered the chains again after the clock tree. That lengthened the wire
between consecutive flip-flops and removed most of the hold buffers at scan
inputs (run record of the tape-out base). This record estimates the grade's
power in shift at TT for the chains of release 2.0 and for the reordered
chains of release 2.1. The specification sets no target for it.

Method
------

``make fast-shift-power`` estimates the power of the layout that
``GRADE=fast`` builds, and ``SHIFT_POWER_BUILD`` points it at another build
folder of the grade. The simulator runs ``fast/scan_power_tb.sv`` on the
routed netlist with the kit's cell models and no timing. The testbench holds
``scan_en`` and ``rst_n`` high and every functional input low, and drives
the eight ``scan_in`` ports with a seeded random pattern (``SHIFT_SEED``,
1 by default) or a checker pattern (``SHIFT_PATTERN``). It shifts 5,000
cycles first, 4.6 times the longest chain, so that every flip-flop holds
shifted bits and the SRAMs have taken writes. It then dumps the next 4,000
shift cycles as VCD and fails if ``scan_out`` is unknown in any of them.

``flow/scripts/shift_power.tcl`` reads the TT libraries of every threshold
flavour with the SRAM models, the routed DEF, the extracted TT SPEF of the
same layout and the shift constraints (``fast/shift.sdc``) with propagated
clocks. It annotates the window's activity with ``read_vcd`` and runs
``report_power``. It then follows every SI pin back through its repeaters
to the flip-flop or port that drives it, and sums the capacitance and the
switching power of the nets on the way (the scan link nets). The wire
between flip-flops is measured as in the scan reorder, as the Manhattan
distance between the cell centres of consecutive flip-flops.

Release 2.0's grade was rebuilt from a clone of its release commit e1e04c3
with a build folder of its own (``make fast-final fast-views``, 8 threads,
2 min 44 s). Its routed DEF has the MD5 sum of the release record,
140c9046b97d67407531541b7dd98e7e. Release 2.1's is the working build of the
tape-out base (ad88e5fb62bc7f98844f04a89674c518), which the release run of
release 2.1 rebuilt from commit e667acf. Both estimates were made with the
same scripts and the same pattern, the power runs at 4 threads.

Results
-------

Random pattern, seed 1:

======================================  =====================  =====================
Figure                                  Release 2.0            Release 2.1
======================================  =====================  =====================
flip-flops in the chains                8,641                  8,759 (118 spares)
wire between flip-flops                 24.9 mm                31.8 mm
repeaters on scan links                 2,139                  374
scan link nets (also feeding logic)     10,780 (7,685)         9,133 (7,670)
scan link net capacitance, TT           25.74 pF               25.98 pF
of it wire                              8.63 pF                9.74 pF
activity, toggles a flip-flop a shift   0.503                  0.503
shift power, TT                         10.585 mW              10.567 mW
sequential                              3.622 mW               3.698 mW
combinational                           1.821 mW               1.699 mW
clock                                   1.797 mW               1.824 mW
macro (five SRAMs)                      3.346 mW               3.346 mW
internal / switching / leakage          7.383 / 2.505 /        7.357 / 2.515 /
                                        0.697 mW               0.695 mW
scan link nets' switching power         0.634 mW               0.639 mW
share of all switching power            25.3%                  25.4%
energy a shift cycle                    52.93 pJ               52.83 pJ
run time (simulation and power)         580 s                  453 s
======================================  =====================  =====================

Release 2.1's report:

::

    shift power at TT: total 10.567 mW; sequential 3.698, combinational 1.699, clock 1.824, macro 3.346 mW
    scan links: 8759 to 8759 flip-flops, 8 from scan ports, 374 repeaters on them
    wire between flip-flops: 31.8 mm (cell centres, Manhattan)
    link nets: 9133, 7670 of them also feed logic; capacitance 25.98 pF, of it wire 9.74 pF
    link nets' switching power: 0.639 mW, 25.4% of all switching power and 6.1% of the total

The reordered chains carry 1.11 pF more wire, but the 1,765 repeaters that
left the scan links took about as much capacitance with them, so the link
nets grow by 0.24 pF (0.9%) and their switching power by 5 uW. Shift power
falls by 18 uW in all. The hold buffers that went were counted as
combinational power, which falls by 0.122 mW, while the 118 spare
flip-flops add 0.076 mW of sequential and 0.027 mW of clock power. A second
seed on release 2.1 gave 10.576 mW (0.505 toggles a shift), 9 uW from the
first, so the two layouts differ by about twice the spread of the pattern
alone. At this resolution the reorder leaves shift power unchanged.

Release 2.1's functional power at TT is 53.5 mW, from sign-off's power
check on the workload at 853.3 ps, or 45.7 pJ a cycle. Shift power is a
fifth of it, but a shift cycle costs 52.8 pJ, 16% more than a functional
cycle, because half of the flip-flops toggle on every shift. The SRAM
models charge 1.345 pJ at each clock edge whatever their enable, so 2.69 mW
of the 3.35 mW of macro power follows the clock alone.

The checker pattern toggles every flip-flop on every shift and bounds the
figure from above:

======================================  =====================  =====================
Checker pattern                         Release 2.0            Release 2.1
======================================  =====================  =====================
activity, toggles a flip-flop a shift   1.000                  1.000
shift power, TT                         13.300 mW              13.230 mW
sequential                              5.332 mW               5.457 mW
combinational                           2.813 mW               2.591 mW
clock                                   1.797 mW               1.824 mW
macro (five SRAMs)                      3.358 mW               3.358 mW
scan link nets' switching power         1.261 mW               1.272 mW
share of all switching power            34.1%                  34.2%
energy a shift cycle                    66.50 pJ               66.15 pJ
run time (simulation and power)         588 s                  671 s
======================================  =====================  =====================

Here too release 2.1 is lower, by 0.07 mW (0.5%), for the same reasons.

What was not run or stays open
------------------------------

- Every figure is an estimate: the SRAM models are abstract and typical
  only, and the cell models run without delays, so glitches are not
  counted. Only TT was run, and the static IR drop in shift was not
  computed.
- ``read_vcd`` annotates the SRAMs' read data pins, but the power analysis
  leaves them and their loads without activity. The 320 read data nets
  hold 3.2 pF, at most 0.157 mW at one toggle a shift cycle, which the
  figures leave out.
- Only shift was simulated. Capture cycles, the tester's own patterns and a
  shift with ``rst_n`` low were not. The functional inputs were held low.
- Of the scan link nets, 7,670 of release 2.1's also feed logic, and their
  switching power is counted whole, since it cannot be split between the
  link and the logic on one net.
- The scan reorder reported 25.0 mm before and 33.1 mm after, when it ran.
  The same measure gives 25.0 mm on release 2.1's placed layout and 31.8 mm
  on its clock tree stage's and routed layouts, so the difference arises
  inside the clock tree stage after the reorder. It was not traced.
- A change to or from an unknown value counts as half a toggle in
  ``read_vcd``. In release 2.1's random window, 0.15% of the value changes
  were to an unknown value. In trial windows these came from the SRAM read
  data of words not yet written and from the logic behind it.

Both checks of the estimate were seen to fail once on a bad input: the
testbench with 500 load cycles, shorter than every chain (``scan_out
unknown in 100 of 100 shift cycles of the window``), and the power script
with a scope that matches nothing (``126682 pins have no simulated
activity``).
